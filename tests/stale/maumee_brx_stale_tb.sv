module maumee_brx_stale_tb;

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
  localparam int BURSTS = 64;
  localparam int TAIL_SAMPLES = 10000;       // zero samples after the case
  localparam realtime RESET_LENGTH = 200ns;
  localparam realtime STATUS_AGE = 1200ns;
  localparam realtime RING_HALF = 25ns;
  localparam realtime RING_PHASE = 13.1ns;

  localparam int LATE = 4;                   // bursts starting two bits after the rest

  // The stall runs from the first report word to this cycle after the
  // release of rst_n, 175 cycles before the queue head goes stale. The stale
  // chain is then still being dropped when the detector ends its last early
  // burst, so the first late descriptor is taken by an idle detector and the
  // second waits the last seven cycles of the fill, which detect_cycles must
  // not count. Releases from 2032398 to 2032435 give the same case.
  localparam longint RELEASE_CYCLE = 2032416;

  // END STATUS
  localparam int EXPECT_REPORTS = 9;
  localparam int EXPECT_QUEUE_STALE = 54;
  localparam int EXPECT_BURST_STALE = 1;
  localparam longint EXPECT_DETECT = 598405;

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

  bit          feed_on;
  int          feed_index;
  longint      feed_next;

  bit          stalled;
  bit          stall_seen;
  bit          hold_pending;
  logic [32:0] hold_word;
  int          rx_words;
  int          rx_reports;
  int          rx_position;
  int          match_next;
  int          late_reports;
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
      $display("ERROR: watchdog expired at cycle %0d, %0d report words received", cycle, rx_words);
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 25)
      $display("ERROR: %0t cycle %0d: %s", $realtime, cycle, message);
  endtask

  // SAMPLE DRIVER
  // The case is followed by zero samples, so the slot buffer keeps moving
  // and the waiting descriptors age.
  task automatic drive_samples();
    logic [24:0] word;
    bit offer;
    offer = 1'b0;
    word = '0;
    if (feed_on && cycle + 1 == feed_next) begin
      if (feed_index < sample_total)
        word = case_samples[feed_index];
      offer = 1'b1;
      feed_index++;
      feed_next = feed_next + SPACING;
      if (feed_index >= sample_total + TAIL_SAMPLES)
        feed_on = 1'b0;
    end
    smp_valid = offer;
    smp_slot = word[24];
    smp_q = word[23:12];
    smp_i = word[11:0];
  endtask

  // REPORT MONITOR
  task automatic watch_reports();
    bit ready;
    if ($time == 0)
      return;

    if (x_check_on && $isunknown({rpt_data, rpt_valid, rpt_last, ring_so, bist_done, bist_fail,
                                  scan_out}))
      fail("an output is unknown after reset");

    if (hold_pending) begin
      if (!rpt_valid)
        fail("rpt_valid fell before the word was taken");
      else if ({rpt_last, rpt_data} != hold_word)
        fail($sformatf("held word changed from %09h to %09h", hold_word, {rpt_last, rpt_data}));
    end

    if (rpt_valid && !stall_seen) begin
      stall_seen = 1'b1;
      stalled = 1'b1;
    end
    if (cycle - origin + 1 >= RELEASE_CYCLE)
      stalled = 1'b0;
    ready = !stalled;
    rpt_ready = ready;

    hold_pending = rpt_valid && !ready;
    hold_word = {rpt_last, rpt_data};
    if (rpt_valid && ready)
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
      match_report();
    end
  endtask

  // Reports of dropped bursts are missing, but those that leave must be
  // expected ones, in order.
  task automatic match_report();
    for (int report = match_next; report < word_total / REPORT_WORDS; report++) begin
      bit same;
      same = 1'b1;
      for (int word = 0; word < REPORT_WORDS; word++)
        if ({word == REPORT_WORDS - 1, report_buffer[word]} !== case_words[report * REPORT_WORDS + word])
          same = 1'b0;
      if (same) begin
        match_next = report + 1;
        if (report >= BURSTS - LATE)
          late_reports++;
        return;
      end
    end
    fail($sformatf("report with header %08h is not among the expected reports", report_buffer[0]));
  endtask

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
    if (sample_total > 65536 || word_total != BURSTS * REPORT_WORDS) begin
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

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // STALE CHAIN
  task automatic run();
    ring_image_t image;
    load_case("stale");
    watchdog_cycles = longint'(sample_total + TAIL_SAMPLES) * SPACING + 100000;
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
    repeat (3000) @(negedge clk);
    #(STATUS_AGE);
    ring_read(image);

    $display("reports %0d, queue_stale %0d, burst_stale %0d, queue_drop %0d, detect_cycles %0d",
             rx_reports, image.queue_stale_count, image.burst_stale_count,
             image.queue_drop_count, image.detect_cycles);
    if (rx_position != 0)
      fail("a report was left incomplete");
    if (image.report_count != rx_reports)
      fail($sformatf("report_count is %0d, %0d reports received", image.report_count, rx_reports));
    if (image.overrun_count != 0 || image.queue_drop_count != 0)
      fail($sformatf("overrun_count %0d, queue_drop_count %0d", image.overrun_count,
                     image.queue_drop_count));
    if (rx_reports + image.queue_stale_count + image.burst_stale_count != BURSTS)
      fail("reports and drops do not add up to the bursts sent");
    if (rx_reports != EXPECT_REPORTS || image.queue_stale_count != EXPECT_QUEUE_STALE
        || image.burst_stale_count != EXPECT_BURST_STALE)
      fail($sformatf("expected %0d reports, queue_stale %0d, burst_stale %0d", EXPECT_REPORTS,
                     EXPECT_QUEUE_STALE, EXPECT_BURST_STALE));
    if (late_reports != LATE)
      fail($sformatf("%0d of the %0d late bursts reported", late_reports, LATE));
    if (image.detect_cycles != EXPECT_DETECT)
      fail($sformatf("detect_cycles is %0d, expected %0d", image.detect_cycles, EXPECT_DETECT));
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
