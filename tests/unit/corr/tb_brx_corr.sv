`timescale 1ns / 1ps

module tb_brx_corr;

  // SETTINGS
  string       dir;
  int          end_cycle;
  int          read_gap;
  int          pop_from;
  int          clear_at;
  int          offset;
  int          threshold;
  logic [63:0] mask;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clear = 1'b0;
  logic hold = 1'b0;
  logic scan_en = 1'b0;
  int   cycle = 0;

  always #4.3475 clk = ~clk;

  // DUT
  logic        in_accept = 1'b0;
  logic        in_slot = 1'b0;
  logic        fe_valid = 1'b0;
  logic [5:0]  fe_chan = '0;
  logic [6:0]  fe_inst = '0;
  logic [7:0]  fe_freq = '0;
  logic [7:0]  cfg_sync_threshold;
  logic [63:0] cfg_chan_mask;
  logic        hist_req, hist_we;
  logic [8:0]  hist_addr;
  logic [63:0] hist_wdata, hist_wmask, hist_rdata;
  logic        st_req, st_we;
  logic [5:0]  st_addr;
  logic [63:0] st_wdata, st_rdata;
  logic [2:0]  slot_req, slot_we;
  logic [8:0]  slot_addr [3];
  logic [63:0] slot_wdata [3];
  logic [63:0] slot_wmask [3];
  logic [63:0] slot_rdata [3];
  logic        det_rd_req = 1'b0;
  logic [5:0]  det_rd_chan = '0;
  logic [4:0]  det_rd_word = '0;
  logic        det_rd_gnt;
  logic        det_rd_valid;
  logic [63:0] det_rd_data;
  logic [8:0]  ring_wptr;
  logic        desc_valid;
  logic        desc_ready = 1'b0;
  logic [5:0]  desc_chan;
  logic [8:0]  desc_start;
  logic [14:0] desc_stamp;
  logic [5:0]  desc_foff;
  logic [4:0]  desc_quality;
  logic [15:0] queue_drop_count;
  logic [15:0] queue_stale_count;
  logic [15:0] latency_max;
  logic [15:0] latency_min;

  brx_corr u_corr (.*);

  // MEMORIES
  brx_sram_1p #(.WORDS(512), .BITS(64)) u_cor_hist (
    .clk(clk), .block(1'b0), .req(hist_req), .we(hist_we), .addr(hist_addr),
    .wdata(hist_wdata), .wmask(hist_wmask), .rdata(hist_rdata),
    .bist_en(1'b0), .bist_req(1'b0), .bist_we(1'b0), .bist_addr('0), .bist_pattern('0));

  brx_sram_1p #(.WORDS(64), .BITS(64)) u_cor_st (
    .clk(clk), .block(1'b0), .req(st_req), .we(st_we), .addr(st_addr),
    .wdata(st_wdata), .wmask({64{1'b1}}), .rdata(st_rdata),
    .bist_en(1'b0), .bist_req(1'b0), .bist_we(1'b0), .bist_addr('0), .bist_pattern('0));

  for (genvar m = 0; m < 3; m++) begin : g_slot
    brx_sram_1p #(.WORDS(512), .BITS(64)) u_slot (
      .clk(clk), .block(1'b0), .req(slot_req[m]), .we(slot_we[m]), .addr(slot_addr[m]),
      .wdata(slot_wdata[m]), .wmask(slot_wmask[m]), .rdata(slot_rdata[m]),
      .bist_en(1'b0), .bist_req(1'b0), .bist_we(1'b0), .bist_addr('0), .bist_pattern('0));
  end

  // STIMULUS
  // Inputs change one time unit after the rising edge, and cycle n is the
  // cycle in which the value is sampled by edge n + 1 after reset.
  int   events;
  int   event_cycle;
  int   accept_bit, slot_bit, fe_bit, chan_value, inst_value, freq_value;
  int   status;

  initial begin
    if (!$value$plusargs("dir=%s", dir))
      dir = ".";
    if (!$value$plusargs("end=%d", end_cycle))
      end_cycle = 100000;
    if (!$value$plusargs("gap=%d", read_gap))
      read_gap = 16;
    if (!$value$plusargs("clear_at=%d", clear_at))
      clear_at = 0;
    if (!$value$plusargs("pop_from=%d", pop_from))
      pop_from = 0;
    if (!$value$plusargs("threshold=%d", threshold))
      threshold = 48;
    if (!$value$plusargs("mask=%h", mask))
      mask = '1;
    cfg_sync_threshold = threshold[7:0];
    cfg_chan_mask = mask;

    events = $fopen({dir, "/events.txt"}, "r");
    status = $fscanf(events, "%d %d %d %d %d %d %h", event_cycle, accept_bit, slot_bit, fe_bit,
                     chan_value, inst_value, freq_value);

    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    offset = 0;
    while (cycle < end_cycle + offset) begin
      @(posedge clk);
      #1;
      cycle++;
      in_accept = 1'b0;
      in_slot = 1'b0;
      fe_valid = 1'b0;

      // Hold for 50 cycles, clear in the last of them, then replay the
      // vectors from the start, as after a memory test.
      if (clear_at != 0 && offset == 0 && cycle >= clear_at - 50) begin
        hold = 1'b1;
        clear = cycle == clear_at;
        if (cycle == clear_at + 1) begin
          hold = 1'b0;
          clear = 1'b0;
          offset = cycle;
          void'($fseek(events, 0, 0));
          status = $fscanf(events, "%d %d %d %d %d %d %h", event_cycle, accept_bit, slot_bit,
                           fe_bit, chan_value, inst_value, freq_value);
        end
        continue;
      end

      while (status == 7 && event_cycle + offset < cycle)
        status = $fscanf(events, "%d %d %d %d %d %d %h", event_cycle, accept_bit, slot_bit,
                         fe_bit, chan_value, inst_value, freq_value);
      if (status == 7 && event_cycle + offset == cycle) begin
        in_accept = accept_bit[0];
        in_slot = slot_bit[0];
        fe_valid = fe_bit[0];
        fe_chan = chan_value[5:0];
        fe_inst = inst_value[6:0];
        fe_freq = freq_value[7:0];
        status = $fscanf(events, "%d %d %d %d %d %d %h", event_cycle, accept_bit, slot_bit,
                         fe_bit, chan_value, inst_value, freq_value);
      end
    end
    finish_run();
  end

  // DETECTOR
  // Pops every descriptor once the cycle count reaches pop_from, then reads
  // the words of its burst one request every read_gap cycles.
  int out;
  int pending_reads;
  logic [63:0] words [24];
  int word_order [$];

  always @(posedge clk) begin
    if (det_rd_valid) begin
      words[word_order[0]] = det_rd_data;
      void'(word_order.pop_front());
      pending_reads--;
    end
  end

  initial begin
    int first_word;
    int word_count;
    int word;
    out = 0;
    pending_reads = 0;
    @(posedge rst_n);
    forever begin
      @(posedge clk);
      #1;
      if (desc_valid && cycle >= pop_from + offset) begin
        automatic logic [5:0]  chan = desc_chan;
        automatic logic [8:0]  start = desc_start;
        automatic logic [14:0] stamp = desc_stamp;
        automatic logic [5:0]  foff = desc_foff;
        automatic logic [4:0]  quality = desc_quality;
        desc_ready = 1'b1;
        @(posedge clk);
        #1;
        desc_ready = 1'b0;
        first_word = start / 16;
        word_count = (start % 16 == 0) ? 16 : 17;
        for (int k = 0; k < word_count; k++) begin
          word = (first_word + k) % 24;
          det_rd_req = 1'b1;
          det_rd_chan = chan;
          det_rd_word = word[4:0];
          word_order.push_back(word);
          pending_reads++;
          @(negedge clk);
          while (!det_rd_gnt) begin
            @(negedge clk);
          end
          @(posedge clk);
          #1;
          det_rd_req = 1'b0;
          repeat (read_gap - 1) @(posedge clk);
          #1;
        end
        while (pending_reads != 0)
          @(posedge clk);
        if (out == 0)
          out = $fopen({dir, "/got.txt"}, "w");
        $fwrite(out, "D %0d %0d %0d %0d %0d", chan, start, stamp, foff, quality);
        for (int k = 0; k < word_count; k++)
          $fwrite(out, " %0d:%016h", (first_word + k) % 24, words[(first_word + k) % 24]);
        $fwrite(out, "\n");
      end
    end
  end

  // SCHEDULE FIGURES
  int busy_cycles = 0;
  int busy_max = 0;
  int wait_cycles = 0;
  int wait_max = 0;

  always @(posedge clk) begin
    if (u_corr.busy) begin
      busy_cycles++;
    end else begin
      busy_max = (busy_cycles > busy_max) ? busy_cycles : busy_max;
      busy_cycles = 0;
    end
    if (det_rd_req && !det_rd_gnt) begin
      wait_cycles++;
      wait_max = (wait_cycles > wait_max) ? wait_cycles : wait_max;
    end else if (!det_rd_req) begin
      wait_cycles = 0;
    end
  end

  task automatic finish_run();
    if (out == 0)
      out = $fopen({dir, "/got.txt"}, "w");
    $fwrite(out, "L %0d %0d\n", latency_max, latency_min);
    $fwrite(out, "S drop=%0d stale=%0d\n", queue_drop_count, queue_stale_count);
    $fclose(out);
    $display("RESULT cycles=%0d latency_max=%0d latency_min=%0d drop=%0d stale=%0d", cycle,
             latency_max, latency_min, queue_drop_count, queue_stale_count);
    $display("RESULT longest instant %0d cycles, longest grant wait %0d cycles", busy_max,
             wait_max);
    $finish;
  endtask

endmodule
