module maumee_brx_prefetch_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // RING IMAGE, MOST SIGNIFICANT FIELD FIRST
  typedef struct packed {
    logic [15:0] latency_min;
    logic [15:0] latency_max;
    logic [23:0] detect_cycles;
    logic [15:0] report_count;
    logic [15:0] burst_stale_count;
    logic [15:0] queue_stale_count;
    logic [15:0] queue_drop_count;
    logic [15:0] overrun_count;
    logic [3:0]  bist_inject;
    logic [63:0] chan_mask;
    logic [7:0]  sync_threshold;
  } ring_image_t;

  localparam int RING_BITS = 212;
  localparam int SAMPLE_START = 1100;        // cycles from reset release to sample 0
  localparam int SAMPLE_STEP_NUM = 575;      // nominal offer spacing 575/8 cycles
  localparam int SAMPLE_STEP_DEN = 8;
  localparam int REPORT_WORDS = 9;
  localparam int BURSTS = 64;
  localparam int STEPS = 256;
  localparam realtime RESET_LENGTH = 200ns;
  localparam realtime STATUS_AGE = 1200ns;
  localparam realtime RING_HALF = 25ns;
  localparam realtime RING_PHASE = 13.1ns;

  localparam longint EXPECT_DETECT = 16384;

  // PORTS
  logic        clk;
  logic        ring_clk;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        smp_valid;
  logic        smp_slot;
  logic [31:0] rpt_data;
  logic        rpt_valid;
  logic        rpt_last;
  logic        rpt_ready;
  logic        ring_si;
  logic        ring_cap;
  logic        ring_upd;
  logic        ring_so;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        bist_start;
  logic        bist_done;
  logic [7:0]  bist_fail;

  maumee_brx dut (.*);

  // RUN STATE
  string       case_root;
  real         period_ns;
  longint      cycle;
  longint      origin;
  longint      watchdog_cycles;
  int          error_count;

  logic [24:0] case_samples [0:65535];
  logic [32:0] case_words [0:4095];
  logic [31:0] case_params [0:63];
  int          sample_total;
  int          word_total;
  int          slot_close;

  bit          feed_on;
  int          feed_index;
  longint      feed_start;
  longint      feed_next;

  int          rx_words;
  int          rx_reports;
  int          rx_position;
  logic [31:0] report_buffer [0:8];

  // PROBES
  int          pushes;
  logic [15:0] push_instant;            // {ring_wptr, jm} of the first push
  bit          first_read_done;
  int          takes;
  logic [8:0]  first_start;
  int          bursts_stepped;
  int          burst_steps;
  longint      burst_first_cycle;
  longint      first_burst_cycles;
  int          first_burst_steps;
  int          gapped_bursts;

  // CLOCKS
  initial begin
    realtime high;
    realtime low;
    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0 * 1ns;
    low = $floor(period_ns * 1000.0 + 0.5) / 1000.0 * 1ns - high;
    clk = 1'b0;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // CYCLE COUNT AND WATCHDOG
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog expired, %0d report words received", rx_words));
      finish_run();
    end
  end

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 25)
      $display("ERROR: %0t cycle %0d: %s", $realtime, cycle, message);
  endtask

  // SAMPLE DRIVER
  task automatic drive_samples();
    logic [24:0] word;
    bit offer;
    offer = 1'b0;
    word = '0;
    if (feed_on && cycle + 1 == feed_next) begin
      word = case_samples[feed_index];
      offer = 1'b1;
      feed_index++;
      feed_next = feed_start + (longint'(feed_index) * SAMPLE_STEP_NUM) / SAMPLE_STEP_DEN;
      if (feed_index >= sample_total)
        feed_on = 1'b0;
    end
    smp_valid = offer;
    smp_slot = word[24];
    smp_q = word[23:12];
    smp_i = word[11:0];
  endtask

  // REPORT MONITOR
  task automatic watch_reports();
    if (rpt_valid)
      take_word(rpt_data, rpt_last);
  endtask

  task automatic take_word(input logic [31:0] data, input logic last);
    if (last != (rx_position == REPORT_WORDS - 1))
      fail($sformatf("rpt_last is %0d on word %0d of a report", last, rx_position));
    if (rx_position < REPORT_WORDS)
      report_buffer[rx_position] = data;
    rx_words++;
    rx_position = last ? 0 : rx_position + 1;
    if (last) begin
      match_report(rx_reports);
      rx_reports++;
    end
  endtask

  // All bursts complete in one instant and leave in channel order, so report
  // n must equal expected report n.
  task automatic match_report(input int report);
    if (report >= BURSTS) begin
      fail($sformatf("report %0d with header %08h is beyond the %0d expected", report,
                     report_buffer[0], BURSTS));
      return;
    end
    for (int word = 0; word < REPORT_WORDS; word++) begin
      logic [32:0] expected;
      expected = case_words[report * REPORT_WORDS + word];
      if ({word == REPORT_WORDS - 1, report_buffer[word]} !== expected)
        fail($sformatf("report %0d word %0d is %08h, expected %08h", report, word,
                       report_buffer[word], expected[31:0]));
    end
  endtask

  // PUSH, DESCRIPTOR AND STEP PROBES
  // Every push must come in the instant of the first (dut.u_corr.push), and
  // every descriptor must carry the start entry of the first one, the last
  // entry of a slot-buffer word. Steps are counted from dut.u_det.step with
  // metric_first and metric_last marking the ends of each burst.
  task automatic watch_probes();
    if (dut.u_corr.push) begin
      if (pushes == 0)
        push_instant = {dut.u_corr.ring_wptr, dut.u_corr.inst_jm};
      if ({dut.u_corr.ring_wptr, dut.u_corr.inst_jm} != push_instant)
        fail($sformatf("push %0d at entry %0d, instant %0d mod 128, not with the first", pushes,
                       dut.u_corr.ring_wptr, dut.u_corr.inst_jm));
      pushes++;
    end

    if (dut.desc_valid && dut.desc_ready) begin
      if (!first_read_done)
        fail("a descriptor was taken before detect_cycles was first read");
      if (takes == 0)
        first_start = dut.desc_start;
      if (dut.desc_start[3:0] != 4'd15 || dut.desc_start != first_start)
        fail($sformatf("descriptor %0d has start entry %0d, expected %0d (16w + 15)", takes,
                       dut.desc_start, first_start));
      takes++;
    end

    if (dut.u_det.step) begin
      if (dut.u_det.metric_first) begin
        burst_first_cycle = cycle;
        burst_steps = 0;
      end
      burst_steps++;
      if (dut.u_det.metric_last) begin
        if (bursts_stepped == 0) begin
          first_burst_cycles = cycle - burst_first_cycle + 1;
          first_burst_steps = burst_steps;
        end
        if (cycle - burst_first_cycle + 1 != STEPS || burst_steps != STEPS)
          gapped_bursts++;
        bursts_stepped++;
      end
    end
  endtask

  always @(negedge clk) begin
    drive_samples();
    watch_reports();
    watch_probes();
  end

  // CASE FILES
  task automatic load_case(input string name);
    string folder;
    string file_names [3];
    int handle;
    file_names = '{"samples.hex", "reports.hex", "params.hex"};
    folder = {case_root, "/", name};
    foreach (file_names[index]) begin
      string file;
      file = {folder, "/", file_names[index]};
      handle = $fopen(file, "r");
      if (handle == 0) begin
        fail({"missing case file ", file});
        finish_run();
      end
      $fclose(handle);
    end
    $readmemh({folder, "/params.hex"}, case_params);
    $readmemh({folder, "/samples.hex"}, case_samples);
    $readmemh({folder, "/reports.hex"}, case_words);
    sample_total = case_params[0];
    word_total = case_params[1];
    slot_close = case_params[3];
    if (sample_total > 65536 || word_total != BURSTS * REPORT_WORDS || case_params[2] != 1
        || slot_close == 0 || slot_close >= sample_total) begin
      fail($sformatf("case %s has an unusable size line", name));
      finish_run();
    end
  endtask

  // RING ACCESS
  task automatic ring_read(output ring_image_t image);
    logic [RING_BITS-1:0] captured;
    @(negedge ring_clk);
    ring_cap = 1'b1;
    @(negedge ring_clk);
    ring_cap = 1'b0;
    for (int index = 0; index < RING_BITS; index++) begin
      captured[index] = ring_so;
      @(negedge ring_clk);
    end
    image = captured;
  endtask

  // A failed run ends in $fatal, the only way for Verilator to return a
  // non-zero status. The simulator's own abort lines follow the verdict.
  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", error_count);
    end
  endtask

  // BATCH
  task automatic run();
    ring_image_t start_image;
    ring_image_t end_image;
    longint detect;
    load_case("prefetch");
    watchdog_cycles = longint'(sample_total) * 72 + 200000;
    #(RESET_LENGTH);
    @(posedge clk);
    #1ns;
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    origin = cycle;

    feed_index = 0;
    feed_start = origin + SAMPLE_START;
    feed_next = feed_start;
    feed_on = 1'b1;

    // The bursts have ended at the slot close, and their descriptors follow
    // 384 input samples later, so the first reading is taken in between.
    while (feed_index < slot_close)
      @(negedge clk);
    #(STATUS_AGE);
    ring_read(start_image);
    first_read_done = 1'b1;

    while (rx_words < word_total || feed_on)
      @(negedge clk);
    repeat (3000) @(negedge clk);
    #(STATUS_AGE);
    ring_read(end_image);

    detect = longint'(end_image.detect_cycles) - longint'(start_image.detect_cycles);
    $display("detect_cycles %0d before, %0d after, %0d for the batch",
             start_image.detect_cycles, end_image.detect_cycles, detect);
    $display("descriptors %0d pushed, %0d taken at start entry %0d, reports %0d", pushes, takes,
             first_start, rx_reports);
    $display("first burst %0d steps in %0d cycles, %0d bursts with a gap", first_burst_steps,
             first_burst_cycles, gapped_bursts);

    if (rx_position != 0)
      fail("a report was left incomplete");
    if (rx_reports != BURSTS)
      fail($sformatf("%0d reports received, expected %0d", rx_reports, BURSTS));
    if (pushes != BURSTS)
      fail($sformatf("%0d descriptors pushed, expected %0d", pushes, BURSTS));
    if (takes != BURSTS)
      fail($sformatf("%0d descriptors taken, expected %0d", takes, BURSTS));
    if (end_image.report_count - start_image.report_count != BURSTS)
      fail($sformatf("report_count grew by %0d",
                     end_image.report_count - start_image.report_count));
    if (end_image.overrun_count != 0 || end_image.queue_drop_count != 0
        || end_image.queue_stale_count != 0 || end_image.burst_stale_count != 0)
      fail($sformatf("overrun %0d, queue_drop %0d, queue_stale %0d, burst_stale %0d",
                     end_image.overrun_count, end_image.queue_drop_count,
                     end_image.queue_stale_count, end_image.burst_stale_count));
    if (bursts_stepped != BURSTS)
      fail($sformatf("%0d bursts stepped, expected %0d", bursts_stepped, BURSTS));
    if (first_burst_steps != STEPS || first_burst_cycles != STEPS)
      fail($sformatf("first burst: %0d steps in %0d cycles, expected %0d in %0d", first_burst_steps,
                     first_burst_cycles, STEPS, STEPS));
    if (detect != EXPECT_DETECT)
      fail($sformatf("detect_cycles grew by %0d, expected %0d", detect, EXPECT_DETECT));
    finish_run();
  endtask

  initial begin
    case_root = "tests/cases";
    void'($value$plusargs("cases=%s", case_root));
    cycle = 0;
    error_count = 0;
    smp_valid = 1'b0;
    smp_slot = 1'b0;
    smp_i = '0;
    smp_q = '0;
    rpt_ready = 1'b1;
    ring_si = 1'b0;
    ring_cap = 1'b0;
    ring_upd = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    bist_start = 1'b0;
    run();
  end

endmodule
