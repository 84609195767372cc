module maumee_brx_bist_tb;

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
  localparam int WINDOW = 12000;             // clk edges watched after each release
  localparam int FIRST_LIVE_EDGE = 3;        // first edge out of the reset synchronizer
  localparam int BIST_CYCLES = 10248;        // start edge to the rise of bist_done
  localparam int SAMPLE_EDGE = 1026;         // first edge at which a sample is accepted
  localparam int PROBE_FIRST = 990;
  localparam int PROBE_LAST = 1050;
  localparam longint WATCHDOG_CYCLES = 150000;
  localparam realtime RESET_LENGTH = 250ns;
  localparam realtime START_DELAY = 100ns;
  localparam realtime STATUS_AGE = 1200ns;
  localparam realtime RING_HALF = 25ns;
  localparam realtime RING_PHASE = 13.1ns;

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
  real         period_ns;
  realtime     period_exact;
  longint      cycle;
  longint      origin;                       // cycle count at the release of rst_n
  int          error_count;
  int          case_errors;
  bit          x_check_on;

  bit          watch_on;
  longint      done_edge;                    // first edge with bist_done high, -1 for none
  bit          done_fell;

  // CLOCKS
  initial begin
    realtime high;
    realtime low;
    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0 * 1ns;
    low = $floor(period_ns * 1000.0 + 0.5) / 1000.0 * 1ns - high;
    period_exact = low + high;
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
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR: watchdog expired at cycle %0d", cycle);
      $display("BENCH FAIL");
      $fatal(0);
    end
  end

  task automatic fail(input string message);
    error_count++;
    case_errors++;
    if (error_count <= 25)
      $display("ERROR: %0t cycle %0d: %s", $realtime, cycle, message);
  endtask

  // OUTPUT MONITOR
  always @(negedge clk) begin
    if (x_check_on && $isunknown({bist_done, bist_fail, rpt_valid}))
      fail("bist_done, bist_fail or rpt_valid is unknown");
    if (watch_on) begin
      if (bist_done && done_edge < 0)
        done_edge = cycle - origin;
      if (!bist_done && done_edge >= 0)
        done_fell = 1'b1;
    end
  end

  // Returns at the falling edge of clk after the given rising edge of the
  // case, counted from 1 at the first rising edge after rst_n rises.
  task automatic to_edge(input longint number);
    do
      @(negedge clk);
    while (cycle - origin < number);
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

  // RESET PULSE
  // rst_n rises a quarter period after a rising edge of clk, clear of both
  // clock edges, so edge 1 of the case is the next rising edge.
  task automatic reset_pulse(input bit start_in_reset);
    int periods;
    @(posedge clk);
    periods = int'($ceil((RESET_LENGTH - period_exact / 4) / period_exact));
    #(real'(periods) * period_exact + period_exact / 4 - RESET_LENGTH);
    rst_n = 1'b0;
    #(START_DELAY);
    if (bist_done !== 1'b0 || bist_fail !== 8'h00)
      fail("bist_done or bist_fail is not low under rst_n");
    if (start_in_reset)
      bist_start = 1'b1;
    #(RESET_LENGTH - START_DELAY);
    rst_n = 1'b1;
    origin = cycle;
  endtask

  // BIST_START DRIVER
  // A rise at edge 0 means a rise while rst_n is low, and a width of 0 holds
  // bist_start high to the end of the window. The driver is a process of its
  // own beside the sample probe.
  int start_edge;
  int start_width;

  always @(negedge clk) begin
    if (watch_on && start_edge > 0) begin
      if (cycle - origin == start_edge - 1)
        bist_start = 1'b1;
      if (start_width > 0 && cycle - origin == start_edge + start_width - 1)
        bist_start = 1'b0;
    end
  end

  // SAMPLE PROBE
  // A sample is offered at every edge from PROBE_FIRST to PROBE_LAST. The
  // first one accepted is followed only by overruns, so the overrun count
  // gives its edge. Samples offered before it are ignored and not counted.
  task automatic probe_samples(output longint first_sample);
    ring_image_t image;
    int overruns;
    to_edge(PROBE_FIRST - 1);
    smp_valid = 1'b1;
    to_edge(PROBE_LAST);
    smp_valid = 1'b0;
    #(STATUS_AGE);
    ring_read(image);
    overruns = image.overrun_count;
    if (overruns > PROBE_LAST - PROBE_FIRST)
      fail($sformatf("overrun_count is %0d after %0d offers", overruns,
                     PROBE_LAST - PROBE_FIRST + 1));
    first_sample = (overruns == 0) ? -1 : PROBE_LAST - overruns;
  endtask

  function automatic string edge_text(input longint number);
    return (number < 0) ? "none" : $sformatf("edge %0d", number);
  endfunction

  // ONE CASE
  task automatic run_case(input int number, input string name, input int rise_edge,
                          input int width, input bit expect_test);
    longint first_sample;
    longint expect_done;
    longint expect_sample;
    case_errors = 0;
    bist_start = 1'b0;
    smp_valid = 1'b0;
    repeat (20) @(negedge clk);

    start_edge = rise_edge;
    start_width = width;
    reset_pulse(rise_edge == 0);
    done_edge = -1;
    done_fell = 1'b0;
    watch_on = 1'b1;
    probe_samples(first_sample);
    to_edge(WINDOW);
    watch_on = 1'b0;
    bist_start = 1'b0;

    expect_done = expect_test ? FIRST_LIVE_EDGE + BIST_CYCLES : -1;
    expect_sample = expect_test ? -1 : SAMPLE_EDGE;
    if (done_edge != expect_done)
      fail($sformatf("bist_done rose at %s, expected %s", edge_text(done_edge),
                     edge_text(expect_done)));
    if (done_fell)
      fail("bist_done fell again before the next reset");
    if (done_edge >= 0 && bist_fail !== 8'h00)
      fail($sformatf("bist_fail is %08b after a test without injection", bist_fail));
    if (first_sample != expect_sample)
      fail($sformatf("first sample accepted at %s, expected %s", edge_text(first_sample),
                     edge_text(expect_sample)));
    $display("case %0d, %s: bist_done %s (expected %s), first sample %s (expected %s): %s",
             number, name, edge_text(done_edge), edge_text(expect_done),
             edge_text(first_sample), edge_text(expect_sample),
             case_errors == 0 ? "PASS" : "FAIL");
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

  initial begin
    cycle = 0;
    error_count = 0;
    watch_on = 1'b0;
    x_check_on = 1'b0;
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

    // first reset, both domains
    #(RESET_LENGTH);
    @(posedge clk);
    #1ns;
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    origin = cycle;
    repeat (4) @(negedge clk);
    x_check_on = 1'b1;
    to_edge(SAMPLE_EDGE + 100);

    run_case(1, "held through rst_n", 0, 0, 1'b0);
    run_case(2, "rise at edge 1, held", 1, 0, 1'b0);
    run_case(3, "rise at edge 2, held", 2, 0, 1'b0);
    run_case(4, "rise at edge 3, held", 3, 0, 1'b1);
    run_case(5, "pulse at edge 1", 1, 1, 1'b0);
    run_case(6, "pulse at edge 2", 2, 1, 1'b0);
    run_case(7, "pulse at edge 3", 3, 1, 1'b1);
    finish_run();
  end

endmodule
