// Formatter bench: random reports, random back-pressure, hold and clear.
`timescale 1ns/1ps
module tb_fmt;

  localparam real PERIOD = 8.695;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic        hold = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data = '0;
  logic        in_last = 1'b0;
  logic [31:0] rpt_data;
  logic        rpt_valid;
  logic        rpt_last;
  logic        rpt_ready = 1'b0;
  logic        report_open;
  logic [15:0] report_count;
  logic        busy;
  logic        clock_en;
  logic        clk_fmt;

  always #(PERIOD / 2) clk = ~clk;

  assign clock_en = in_valid | busy | clear;

  brx_clock_gate u_gate (
    .clk(clk), .enable(clock_en), .test_enable(1'b0), .gated_clk(clk_fmt));

  brx_fmt u_dut (
    .clk(clk_fmt), .rst_n(rst_n), .clear(clear), .hold(hold), .scan_en(1'b0),
    .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data), .in_last(in_last),
    .rpt_data(rpt_data), .rpt_valid(rpt_valid), .rpt_last(rpt_last), .rpt_ready(rpt_ready),
    .report_open(report_open), .report_count(report_count), .busy(busy));

  // EXPECTED WORDS
  logic [32:0] expected [$];
  int          errors = 0;
  int          accepted_words = 0;
  int          accepted_reports = 0;
  int          word_in_report = 0;      // position of the next word on the port
  int          cycle = 0;

  // SOURCE AND SINK SETTINGS
  int          valid_percent = 100;
  int          ready_percent = 100;
  int          source_word = 0;
  bit          source_on = 1'b1;

  task automatic fail(input string what);
    errors++;
    if (errors < 20)
      $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  // SOURCE
  // Words are offered on the falling edge and held until accepted.
  always @(negedge clk) begin
    if (!rst_n || clear) begin
      in_valid    <= 1'b0;
      source_word <= 0;
    end else if (!in_valid || in_ready) begin
      if (source_on && ($urandom_range(99) < valid_percent)) begin
        in_valid <= 1'b1;
        in_data  <= (source_word == 0) ? {8'hA5, 8'(accepted_reports), 16'($urandom)} : $urandom;
        in_last  <= (source_word == 8);
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  // SINK
  always @(negedge clk) begin
    rpt_ready <= ($urandom_range(99) < ready_percent);
  end

  // CHECKS AT EACH EDGE
  logic [31:0] last_data;
  logic        last_last;
  logic        last_stalled = 1'b0;
  logic        open_expected = 1'b0;
  logic        hold_quiet = 1'b0;           // hold high and no report open since

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (in_valid && in_ready && !clear) begin
        expected.push_back({in_last, in_data});
        source_word = in_last ? 0 : source_word + 1;
      end

      if (rpt_valid && !clock_en)
        fail("clock gate closed with a word on the port");
      if (last_stalled && (!rpt_valid || rpt_data !== last_data || rpt_last !== last_last))
        fail("port word changed under back-pressure");
      if (hold_quiet && rpt_valid)
        fail("report started under hold");
      hold_quiet = hold && (hold_quiet || !report_open);

      if (report_open !== (open_expected || rpt_valid))
        fail($sformatf("report_open %0b, expected %0b", report_open, open_expected || rpt_valid));

      if (rpt_valid && rpt_ready) begin
        if (expected.size() == 0) begin
          fail("word on the port that was never sent");
        end else begin
          if ({rpt_last, rpt_data} !== expected[0])
            fail($sformatf("word %h, expected %h", {rpt_last, rpt_data}, expected[0]));
          void'(expected.pop_front());
        end
        accepted_words++;
        if (rpt_last !== (word_in_report == 8))
          fail("rpt_last on the wrong word");
        if (rpt_last) begin
          accepted_reports++;
          word_in_report = 0;
          open_expected = 1'b0;
        end else begin
          word_in_report++;
          open_expected = 1'b1;
        end
      end

      last_stalled = rpt_valid && !rpt_ready && !clear;
      last_data    = rpt_data;
      last_last    = rpt_last;

      if (clear) begin
        expected.delete();
        word_in_report = 0;
        open_expected = 1'b0;
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n && (report_count !== 16'(accepted_reports)))
      fail($sformatf("report_count %0d, expected %0d", report_count, accepted_reports));
  end

  // PHASES
  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  int start_words;
  int start_cycle;

  initial begin
    run(3);
    @(negedge clk) rst_n = 1'b1;

    // full rate
    valid_percent = 100;
    ready_percent = 100;
    run(40);
    start_words = accepted_words;
    start_cycle = cycle;
    run(900);
    $display("RESULT full_rate words=%0d cycles=%0d", accepted_words - start_words, cycle - start_cycle);
    if (accepted_words - start_words != cycle - start_cycle)
      fail("formatter did not sustain one word per cycle");

    // random back-pressure and gaps
    for (int round = 0; round < 12; round++) begin
      valid_percent = 30 + 6 * round;
      ready_percent = 95 - 7 * round;
      run(3000);
    end

    // long stall
    ready_percent = 0;
    run(500);
    if (in_ready)
      fail("FIFO still accepting after a long stall");
    ready_percent = 50;
    run(2000);

    // hold in the middle of traffic
    for (int round = 0; round < 40; round++) begin
      run($urandom_range(50, 5));
      @(negedge clk) hold = 1'b1;
      run(60);
      if (report_open)
        fail("report still open 60 cycles into hold");
      @(negedge clk) hold = 1'b0;
    end

    // clear in the middle of traffic
    for (int round = 0; round < 40; round++) begin
      run($urandom_range(40, 1));
      @(negedge clk) clear = 1'b1;
      @(negedge clk) clear = 1'b0;
      if (rpt_valid)
        fail("rpt_valid high after clear");
    end

    // drain and idle, the gate must stop
    source_on = 1'b0;
    ready_percent = 100;
    run(200);
    if (busy || rpt_valid || expected.size() != 0)
      fail("formatter not empty after draining");

    $display("RESULT words=%0d reports=%0d errors=%0d", accepted_words, accepted_reports, errors);
    if (errors == 0)
      $display("PASS tb_fmt");
    else
      $display("FAIL tb_fmt");
    $finish;
  end

endmodule
