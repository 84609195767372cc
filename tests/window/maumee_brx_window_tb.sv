module maumee_brx_window_tb;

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
  localparam int SPACING = 64;
  localparam int REPORT_WORDS = 9;
  localparam int CHANNELS = 64;
  localparam int DRAIN_CYCLES = 100000;      // after the last sample
  localparam realtime RESET_LENGTH = 200ns;
  localparam realtime STATUS_AGE = 1200ns;
  localparam realtime RING_HALF = 25ns;
  localparam realtime RING_PHASE = 13.1ns;

  // The bench leaves the ring at its reset configuration.
  localparam logic [7:0]  RESET_THRESHOLD = 8'd48;
  localparam logic [63:0] RESET_MASK = '1;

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
  bit          x_check_on;

  logic [24:0] case_samples [0:65535];
  logic [32:0] case_words [0:4095];
  logic [31:0] case_params [0:63];
  int          sample_total;
  int          word_total;
  int          report_total;
  int          expected_of [0:CHANNELS-1];  // report index of each channel, or -1
  bit          received [0:CHANNELS-1];

  bit          feed_on;
  int          feed_index;
  longint      feed_next;

  int          rx_words;
  int          rx_reports;
  int          rx_position;
  int          last_index;
  int          stamp_wrong;
  int          bits_wrong;
  int          order_wrong;
  logic [31:0] report_buffer [0:8];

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
    if (error_count <= 70)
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
      feed_next = feed_next + SPACING;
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
    if ($time == 0)
      return;
    if (x_check_on && $isunknown({rpt_data, rpt_valid, rpt_last, ring_so, bist_done, bist_fail,
                                  scan_out}))
      fail("an output is unknown after reset");
    if (rpt_valid)
      take_word(rpt_data, rpt_last);
  endtask

  always @(negedge clk) begin
    drive_samples();
    watch_reports();
  end

  task automatic take_word(input logic [31:0] data, input logic last);
    if (last != (rx_position == REPORT_WORDS - 1))
      fail($sformatf("rpt_last is %0d on word %0d of a report", last, rx_position));
    if (rx_position < REPORT_WORDS)
      report_buffer[rx_position] = data;
    rx_words++;
    rx_position = last ? 0 : rx_position + 1;
    if (last) begin
      rx_reports++;
      check_report();
    end
  endtask

  // REPORT CHECK
  // Every channel carries one burst, so a report is checked against the
  // model's report of its channel.
  task automatic check_report();
    logic [31:0] header;
    logic [31:0] model_header;
    string problems;
    string differing;
    int chan;
    int index;
    header = report_buffer[0];
    chan = int'(header[31:26]);
    index = expected_of[chan];
    if (index < 0) begin
      fail($sformatf("report with header %08h on channel %0d, which has no burst", header, chan));
      return;
    end
    if (received[chan])
      fail($sformatf("channel %0d reported twice", chan));
    received[chan] = 1'b1;

    if (index < last_index) begin
      order_wrong++;
      fail($sformatf("channel %0d reported out of order, model position %0d after %0d", chan,
                     index, last_index));
    end
    last_index = index;

    // One line per report, with every field that differs
    model_header = case_words[index * REPORT_WORDS][31:0];
    problems = "";
    if (header[25:11] != model_header[25:11]) begin
      stamp_wrong++;
      problems = $sformatf("; stamp %0d, model %0d", header[25:11], model_header[25:11]);
    end
    if (header[10:5] != model_header[10:5])
      problems = {problems, $sformatf("; offset %0d, model %0d", $signed(header[10:5]),
                                      $signed(model_header[10:5]))};
    if (header[4:0] != model_header[4:0])
      problems = {problems, $sformatf("; quality %0d, model %0d", header[4:0], model_header[4:0])};

    differing = "";
    for (int word = 1; word < REPORT_WORDS; word++)
      if (report_buffer[word] != case_words[index * REPORT_WORDS + word][31:0])
        differing = {differing, $sformatf(" %0d", word)};
    if (differing != "") begin
      bits_wrong++;
      problems = {problems, "; bits differ in words", differing};
    end
    if (problems != "")
      fail($sformatf("channel %0d: %s", chan, problems.substr(2, problems.len() - 1)));
  endtask

  // CASE FILES
  task automatic load_case(input string name);
    string folder;
    string file_names [3];
    int handle;
    int line;
    file_names = '{"samples.hex", "reports.hex", "params.hex"};
    folder = {case_root, "/", name};

    // A missing $readmemh file stops the simulation, so probe it first.
    foreach (file_names[index]) begin
      string file;
      file = {folder, "/", file_names[index]};
      handle = $fopen(file, "r");
      if (handle == 0) begin
        fail({"missing case file ", file});
        finish_run();
        return;
      end
      $fclose(handle);
    end
    foreach (case_params[index])
      case_params[index] = '0;
    foreach (case_words[index])
      case_words[index] = 'x;
    $readmemh({folder, "/params.hex"}, case_params);
    $readmemh({folder, "/samples.hex"}, case_samples);
    $readmemh({folder, "/reports.hex"}, case_words);

    sample_total = case_params[0];
    word_total = case_params[1];
    report_total = word_total / REPORT_WORDS;
    line = 3 + 2 * case_params[2];
    if (sample_total == 0 || sample_total > 65536 || word_total == 0 || word_total > 4096
        || word_total % REPORT_WORDS != 0 || case_params[2] != 1) begin
      fail($sformatf("case %s has an unusable size line", name));
      finish_run();
      return;
    end
    if (case_params[line][7:0] != RESET_THRESHOLD
        || {case_params[line + 2], case_params[line + 1]} != RESET_MASK) begin
      fail($sformatf("case %s needs a configuration other than the reset one", name));
      finish_run();
      return;
    end

    foreach (expected_of[chan])
      expected_of[chan] = -1;
    for (int report = 0; report < report_total; report++) begin
      logic [32:0] first;
      int chan;
      first = case_words[report * REPORT_WORDS];
      for (int word = 0; word < REPORT_WORDS; word++)
        if ($isunknown(case_words[report * REPORT_WORDS + word])
            || case_words[report * REPORT_WORDS + word][32] != (word == REPORT_WORDS - 1)) begin
          fail($sformatf("case %s: report %0d is not framed as nine words", name, report));
          finish_run();
          return;
        end
      chan = int'(first[31:26]);
      if (expected_of[chan] >= 0) begin
        fail($sformatf("case %s: channel %0d has two reports", name, chan));
        finish_run();
        return;
      end
      expected_of[chan] = report;
    end
    $display("case %s: %0d samples, %0d reports", name, sample_total, report_total);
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

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(0);
    end
  endtask

  // WINDOW END
  task automatic run();
    ring_image_t image;
    longint drain_end;
    int missing;
    load_case("window");
    watchdog_cycles = longint'(sample_total) * SPACING + SAMPLE_START + DRAIN_CYCLES + 100000;
    #(RESET_LENGTH);
    @(posedge clk);
    #1ns;
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    origin = cycle;
    repeat (4) @(negedge clk);
    x_check_on = 1'b1;

    feed_index = 0;
    feed_next = origin + SAMPLE_START;
    feed_on = 1'b1;
    while (feed_on)
      @(negedge clk);
    drain_end = cycle + DRAIN_CYCLES;
    while (rx_words < word_total && cycle < drain_end)
      @(negedge clk);
    repeat (3000) @(negedge clk);
    #(STATUS_AGE);
    ring_read(image);

    missing = 0;
    foreach (expected_of[chan])
      if (expected_of[chan] >= 0 && !received[chan])
        missing++;
    $display("reports %0d of %0d, missing %0d, stamps wrong %0d, bits wrong %0d, out of order %0d",
             rx_reports, report_total, missing, stamp_wrong, bits_wrong, order_wrong);
    if (missing != 0)
      fail($sformatf("%0d expected reports did not arrive", missing));
    if (rx_position != 0)
      fail("a report was left incomplete");
    if (image.report_count != rx_reports)
      fail($sformatf("report_count is %0d, %0d reports received", image.report_count, rx_reports));
    if (image.overrun_count != 0 || image.queue_drop_count != 0 || image.queue_stale_count != 0
        || image.burst_stale_count != 0)
      fail($sformatf("overrun %0d, queue_drop %0d, queue_stale %0d, burst_stale %0d",
                     image.overrun_count, image.queue_drop_count, image.queue_stale_count,
                     image.burst_stale_count));
    finish_run();
  endtask

  initial begin
    case_root = "tests/cases";
    void'($value$plusargs("cases=%s", case_root));
    cycle = 0;
    error_count = 0;
    last_index = -1;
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
