`timescale 1ns / 1ps

module tb_brx_det;

  parameter int NSTATES = 8;

  localparam int MAX_BURSTS = 4096;
  localparam int MAX_READS  = MAX_BURSTS * 17;
  localparam int MAX_WORDS  = MAX_BURSTS * 9;

  // SETTINGS
  string dir;
  int    bursts;
  int    reads;
  int    words;
  int    stale_expected;
  int    seed;
  int    ready_percent;
  int    gap_percent;
  int    max_wait;
  int    latency;
  int    throughput;
  int    hold_percent;

  // VECTORS
  logic [58:0] desc_mem  [MAX_BURSTS];
  logic [10:0] addr_mem  [MAX_READS];
  logic [63:0] data_mem  [MAX_READS];
  logic [31:0] expect_mem [MAX_WORDS];

  // CLOCKS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clear = 1'b0;
  logic hold = 1'b0;
  logic enable_latch;
  logic clk_det;
  logic det_busy;

  always #4.3475 clk = ~clk;

  always_latch begin
    if (!clk)
      enable_latch = desc_valid | det_busy | clear;
  end

  assign clk_det = clk & enable_latch;

  // DUT
  logic        desc_valid = 1'b0;
  logic        desc_ready;
  logic [5:0]  desc_chan = '0;
  logic [8:0]  desc_start = '0;
  logic [14:0] desc_stamp = '0;
  logic [5:0]  desc_foff = '0;
  logic [4:0]  desc_quality = '0;
  logic        det_rd_req;
  logic [5:0]  det_rd_chan;
  logic [4:0]  det_rd_word;
  logic        det_rd_gnt = 1'b0;
  logic        det_rd_valid = 1'b0;
  logic [63:0] det_rd_data = '0;
  logic [8:0]  ring_wptr = '0;
  logic        surv_wreq;
  logic [8:0]  surv_waddr;
  logic [15:0] surv_wdata;
  logic        surv_rreq;
  logic [8:0]  surv_raddr;
  logic [15:0] surv_rdata;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [31:0] out_data;
  logic        out_last;
  logic [23:0] detect_cycles;
  logic [15:0] burst_stale_count;

  brx_det #(.NSTATES(NSTATES)) u_det (
    .clk(clk_det), .rst_n(rst_n), .clear(clear), .hold(hold), .scan_en(1'b0),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_chan(desc_chan),
    .desc_start(desc_start), .desc_stamp(desc_stamp), .desc_foff(desc_foff),
    .desc_quality(desc_quality),
    .det_rd_req(det_rd_req), .det_rd_chan(det_rd_chan), .det_rd_word(det_rd_word),
    .det_rd_gnt(det_rd_gnt), .det_rd_valid(det_rd_valid), .det_rd_data(det_rd_data),
    .ring_wptr(ring_wptr),
    .surv_wreq(surv_wreq), .surv_waddr(surv_waddr), .surv_wdata(surv_wdata),
    .surv_rreq(surv_rreq), .surv_raddr(surv_raddr), .surv_rdata(surv_rdata),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data), .out_last(out_last),
    .detect_cycles(detect_cycles), .burst_stale_count(burst_stale_count), .busy(det_busy));

  brx_sram_2p #(.WORDS(512), .BITS(16)) u_surv (
    .clk(clk), .block(1'b0),
    .wreq(surv_wreq), .waddr(surv_waddr), .wdata(surv_wdata),
    .rreq(surv_rreq), .raddr(surv_raddr), .rdata(surv_rdata),
    .bist_en(1'b0), .bist_wreq(1'b0), .bist_waddr('0),
    .bist_rreq(1'b0), .bist_raddr('0), .bist_pattern('0));

  // CHECK STATE
  int cycle = 0;
  int errors = 0;
  int next_desc = 0;
  int reading_burst = -1;
  int granted_burst = -1;
  int read_index = 0;
  int word_index = 0;
  int wait_left = -1;
  int first_step = -1;
  int last_step = -1;
  int steps = 0;
  int word_at_read [MAX_BURSTS];
  bit delivered [int];
  logic [63:0] delivered_data [int];
  logic        previous_hold = 1'b0;
  logic        previous_req = 1'b0;
  logic        held_valid = 1'b0;
  logic [31:0] held_data;
  logic        held_last;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // DESCRIPTORS AND CORRELATOR PORT
  always @(negedge clk) begin
    if (rst_n) begin
      if (!desc_valid && next_desc < bursts && ($urandom_range(99) >= gap_percent || throughput)) begin
        desc_valid   <= 1'b1;
        desc_chan    <= desc_mem[next_desc][40:35];
        desc_start   <= desc_mem[next_desc][34:26];
        desc_stamp   <= desc_mem[next_desc][25:11];
        desc_foff    <= desc_mem[next_desc][10:5];
        desc_quality <= desc_mem[next_desc][4:0];
      end

      det_rd_gnt <= 1'b0;
      if (det_rd_req) begin
        if (wait_left < 0)
          wait_left = $urandom_range(max_wait);
        if (wait_left == 0)
          det_rd_gnt <= 1'b1;
        else
          wait_left--;
      end

      det_rd_valid <= delivered.exists(cycle);
      if (delivered.exists(cycle))
        det_rd_data <= delivered_data[cycle];

      if (reading_burst >= 0)
        ring_wptr <= (granted_burst == reading_burst) ? desc_mem[reading_burst][58:50]
                                                      : desc_mem[reading_burst][49:41];

      out_ready <= throughput ? 1'b1 : ($urandom_range(99) < ready_percent);
      hold      <= (hold_percent > 0) && ($urandom_range(999) < hold_percent);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;

      if (desc_valid && desc_ready) begin
        reading_burst = next_desc;
        next_desc++;
        desc_valid <= 1'b0;
      end

      if (det_rd_req && det_rd_gnt) begin
        wait_left = -1;
        granted_burst = reading_burst;
        if (read_index >= reads)
          fail("read beyond the vectors");
        else if ({det_rd_chan, det_rd_word} != addr_mem[read_index])
          fail($sformatf("read %0d of chan %0d word %0d, expected chan %0d word %0d", read_index,
                         det_rd_chan, det_rd_word, addr_mem[read_index][10:5],
                         addr_mem[read_index][4:0]));
        delivered[cycle + latency] = 1'b1;
        delivered_data[cycle + latency] = data_mem[read_index];
        read_index++;
      end

      if (previous_hold && det_rd_req && !previous_req)
        fail("slot-buffer read raised under hold");
      if (hold && previous_hold && (surv_wreq || surv_rreq))
        fail("survivor access under hold");
      previous_hold = hold;
      previous_req  = det_rd_req;
      if (surv_wreq && surv_rreq && surv_waddr == surv_raddr)
        fail("survivor read and write of one address in one cycle");

      if (u_det.step) begin
        steps++;
        if (first_step < 0)
          first_step = cycle;
        last_step = cycle;
      end

      if (held_valid && (out_data !== held_data || out_last !== held_last || !out_valid))
        fail("report word changed while not accepted");
      held_valid <= out_valid & ~out_ready;
      held_data  <= out_data;
      held_last  <= out_last;

      if (out_valid && out_ready) begin
        if (word_index >= words)
          fail($sformatf("extra report word %08x", out_data));
        else begin
          if (out_data !== expect_mem[word_index])
            fail($sformatf("word %0d is %08x, expected %08x", word_index, out_data,
                           expect_mem[word_index]));
          if (out_last !== (word_index % 9 == 8))
            fail($sformatf("out_last %0b on word %0d", out_last, word_index));
        end
        word_index++;
      end
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("dir=%s", dir))
      dir = ".";
    void'($value$plusargs("bursts=%d", bursts));
    void'($value$plusargs("reads=%d", reads));
    void'($value$plusargs("words=%d", words));
    void'($value$plusargs("stale=%d", stale_expected));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("ready=%d", ready_percent))
      ready_percent = 70;
    if (!$value$plusargs("gap=%d", gap_percent))
      gap_percent = 30;
    if (!$value$plusargs("wait=%d", max_wait))
      max_wait = 16;
    if (!$value$plusargs("latency=%d", latency))
      latency = 4;
    if (!$value$plusargs("throughput=%d", throughput))
      throughput = 0;
    if (!$value$plusargs("hold=%d", hold_percent))
      hold_percent = 0;
    void'($urandom(seed));

    $readmemh({dir, "/desc.hex"}, desc_mem);
    $readmemh({dir, "/read_addr.hex"}, addr_mem);
    $readmemh({dir, "/read_data.hex"}, data_mem);
    if (words > 0)
      $readmemh({dir, "/expect.hex"}, expect_mem);

    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    fork
      begin
        wait (word_index >= words && next_desc >= bursts && !det_busy && !desc_valid);
        repeat (20) @(posedge clk);
      end
      begin
        repeat (2000 + bursts * (throughput ? 300 : 3000)) @(posedge clk);
        fail("timeout");
      end
    join_any

    if (errors != 0)
      $display("STATE busy=%0b queued=%0b best=%0b free=%0b issuing=%0b tracing=%0b waiting=%0b out_valid=%0b in_burst=%0b metric_valid=%0b fetch_busy=%0b",
               det_busy, u_det.queued, u_det.queued_best_valid, u_det.trace_free,
               u_det.u_trace.issuing, u_det.u_trace.tracing, u_det.u_trace.waiting, out_valid,
               u_det.in_burst, u_det.metric_valid, u_det.fetch_busy);
    if (read_index != reads)
      fail($sformatf("%0d slot-buffer reads, expected %0d", read_index, reads));
    if (word_index != words)
      fail($sformatf("%0d report words, expected %0d", word_index, words));
    if (burst_stale_count != 16'(stale_expected))
      fail($sformatf("burst_stale_count %0d, expected %0d", burst_stale_count, stale_expected));
    if (steps != 256 * bursts)
      fail($sformatf("%0d trellis steps, expected %0d", steps, 256 * bursts));
    if (throughput && last_step - first_step + 1 != steps)
      fail($sformatf("steps spread over %0d cycles, expected %0d", last_step - first_step + 1,
                     steps));

    $display("RESULT nstates=%0d bursts=%0d words=%0d stale=%0d detect_cycles=%0d step_span=%0d cycles=%0d errors=%0d",
             NSTATES, bursts, word_index, burst_stale_count, detect_cycles,
             last_step - first_step + 1, cycle, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
