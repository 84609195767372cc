`timescale 1ns / 1ps

module tb_det_fetch_start;

  localparam int BURST        = 256;
  localparam int RING         = 384;
  localparam int MAX_REQUESTS = 40;
  localparam int MAX_WAIT     = 16;
  localparam int MAX_LATENCY  = 4;
  localparam int CASE_CYCLES  = 1500;
  localparam int SHOWN_ERRORS = 20;

  // CLOCK AND DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        desc_valid = 1'b0;
  logic        desc_ready;
  logic [5:0]  desc_chan = '0;
  logic [8:0]  desc_start = '0;
  logic        det_rd_req;
  logic [5:0]  det_rd_chan;
  logic [4:0]  det_rd_word;
  logic        det_rd_gnt = 1'b0;
  logic        det_rd_valid = 1'b0;
  logic [63:0] det_rd_data = '0;
  logic [8:0]  ring_wptr = '0;
  logic        sample_valid;
  logic [3:0]  sample;
  logic        sample_first;
  logic        sample_last;
  logic        burst_done;
  logic        burst_stale;
  logic        stale_event;
  logic        busy;

  always #5 clk = ~clk;

  brx_det_fetch u_fetch (
    .clk(clk), .rst_n(rst_n), .clear(1'b0), .hold(1'b0),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_chan(desc_chan),
    .desc_start(desc_start),
    .det_rd_req(det_rd_req), .det_rd_chan(det_rd_chan), .det_rd_word(det_rd_word),
    .det_rd_gnt(det_rd_gnt), .det_rd_valid(det_rd_valid), .det_rd_data(det_rd_data),
    .ring_wptr(ring_wptr),
    .advance(1'b1), .sample_valid(sample_valid), .sample(sample),
    .sample_first(sample_first), .sample_last(sample_last),
    .burst_done(burst_done), .burst_stale(burst_stale), .stale_event(stale_event),
    .busy(busy));

  // SLOT-BUFFER CONTENT
  // Every word is a permutation of the 16 nibble values, with a slope and an
  // offset that differ between the 24 words of a channel. A sample from the
  // wrong nibble of its word always reads wrong, and one from another word of
  // the channel reads wrong at 12 or more of the 16 nibbles.
  function automatic logic [3:0] entry_value(input logic [5:0] chan, input int entry);
    int word;
    int nibble;
    word   = entry / 16;
    nibble = entry % 16;
    return 4'((1 + 2 * (word / 8)) * nibble + 2 * word + 3 * chan);
  endfunction

  function automatic logic [63:0] word_data(input logic [5:0] chan, input logic [4:0] word);
    logic [63:0] data;
    for (int i = 0; i < 16; i++)
      data[4 * i +: 4] = entry_value(chan, 16 * int'(word) + i);
    return data;
  endfunction

  // CASE SETTINGS
  int          grant_wait [MAX_REQUESTS];
  int          latency;
  logic [5:0]  chan_of [2];
  logic [8:0]  start_of [2];
  logic [10:0] expected_read [MAX_REQUESTS];
  int          expected_reads;
  string       case_name;

  // CASE STATE
  int          cycle;
  int          taken;
  int          take_cycle;
  int          requests;
  int          waited;
  int          arrivals;
  int          second_arrival;
  int          samples;
  int          last_sample_cycle;
  int          first_sample_cycle [2];
  bit          gap_seen [2];
  bit          due [int];
  logic [63:0] due_data [int];
  logic        previous_req;
  logic        previous_gnt;
  logic [10:0] previous_read;

  // ERROR COUNTS
  typedef enum int {GAP, SEAM, VALUE, FLAG, EARLY, READ, END, KINDS} kind_t;
  string kind_name [KINDS] = '{"gap", "seam", "value", "flag", "early", "read", "end"};
  int    case_errors [KINDS];
  int    shown = 0;

  task automatic fail(input kind_t kind, input string message);
    case_errors[kind]++;
    shown++;
    if (shown <= SHOWN_ERRORS)
      $display("ERROR %s: %s: cycle %0d: %s", kind_name[kind], case_name, cycle, message);
  endtask

  // DESCRIPTORS AND READ PORT
  // The grant and the read data are driven on the falling edge for the
  // cycle that follows it.
  always @(negedge clk) begin
    if (!rst_n) begin
      desc_valid   <= 1'b0;
      det_rd_gnt   <= 1'b0;
      det_rd_valid <= 1'b0;
    end else begin
      desc_valid   <= (taken < 2);
      desc_chan    <= chan_of[taken % 2];
      desc_start   <= start_of[taken % 2];
      det_rd_gnt   <= det_rd_req && (waited >= grant_wait[requests % MAX_REQUESTS]);
      det_rd_valid <= due.exists(cycle);
      det_rd_data  <= due.exists(cycle) ? due_data[cycle] : {$urandom, $urandom};
    end
  end

  // MONITOR
  always @(posedge clk) begin
    if (rst_n) begin
      if (desc_valid && desc_ready) begin
        if (taken == 0)
          take_cycle = cycle;
        taken++;
      end

      // requests and grants
      if (previous_req && !previous_gnt && (!det_rd_req || {det_rd_chan, det_rd_word} != previous_read))
        fail(READ, "request dropped or changed before its grant");
      if (det_rd_req && det_rd_gnt) begin
        if (requests >= expected_reads)
          fail(READ, $sformatf("extra read of chan %0d word %0d", det_rd_chan, det_rd_word));
        else if ({det_rd_chan, det_rd_word} != expected_read[requests])
          fail(READ, $sformatf("read %0d of chan %0d word %0d, expected chan %0d word %0d",
                                requests, det_rd_chan, det_rd_word,
                                expected_read[requests][10:5], expected_read[requests][4:0]));
        due[cycle + latency]      = 1'b1;
        due_data[cycle + latency] = word_data(det_rd_chan, det_rd_word);
        requests++;
        waited = 0;
      end else if (det_rd_req) begin
        waited++;
      end
      previous_req  = det_rd_req;
      previous_gnt  = det_rd_gnt;
      previous_read = {det_rd_chan, det_rd_word};

      if (det_rd_valid) begin
        arrivals++;
        if (arrivals == 2)
          second_arrival = cycle;
      end

      // samples
      if (sample_valid) begin
        int burst;
        int t;
        logic [3:0] expected;
        burst = samples / BURST;
        t     = samples % BURST;
        if (burst >= 2) begin
          fail(VALUE, "sample after the last burst");
        end else begin
          expected = entry_value(chan_of[burst], (int'(start_of[burst]) + t) % RING);
          if (sample !== expected)
            fail(VALUE, $sformatf("burst %0d sample %0d is %0d, expected %0d", burst, t,
                                   sample, expected));
          if (sample_first !== (t == 0) || sample_last !== (t == BURST - 1))
            fail(FLAG, $sformatf("burst %0d sample %0d has first %0b last %0b", burst, t,
                                  sample_first, sample_last));
          if (t == 0) begin
            first_sample_cycle[burst] = cycle;
            if (burst == 0 && (second_arrival < 0 || cycle <= second_arrival))
              fail(EARLY, "first step of an idle detector before its second word arrived");
            if (burst == 1 && cycle != last_sample_cycle + 1)
              fail(SEAM, $sformatf("burst 1 starts %0d cycles after the last step of burst 0",
                                    cycle - last_sample_cycle));
          end else if (cycle != last_sample_cycle + 1 && !gap_seen[burst]) begin
            gap_seen[burst] = 1'b1;
            fail(GAP, $sformatf("burst %0d sample %0d comes %0d cycles after sample %0d", burst,
                                 t, cycle - last_sample_cycle, t - 1));
          end
        end
        last_sample_cycle = cycle;
        samples++;
      end
      cycle++;
    end
  end

  // ONE CASE
  task automatic run_case(input int nibble, input int second_wait, input int read_latency);
    int first_word;
    int next_word;
    int next_nibble;
    int words;
    int ring_position;

    first_word  = (23 + 5 * second_wait + 7 * (read_latency - 1) + nibble) % 24;
    next_word   = (first_word + 3 + second_wait % 5) % 24;
    next_nibble = (second_wait % 4 == 0) ? 15 : (second_wait % 4 == 1) ? 14
                : (second_wait % 4 == 2) ? 0 : 9;
    start_of[0] = 9'(16 * first_word + nibble);
    start_of[1] = 9'(16 * next_word + next_nibble);
    chan_of[0]  = 6'(11 * second_wait + 5 * read_latency + 23 * nibble);
    chan_of[1]  = chan_of[0] ^ 6'h2a;
    latency     = read_latency;
    case_name   = $sformatf("start %0d (16*%0d+%0d) wait %0d latency %0d then start %0d",
                            start_of[0], first_word, nibble, second_wait, read_latency,
                            start_of[1]);

    // Both bursts stay well inside the intact age.
    ring_position = (int'(start_of[0]) + 300) % RING;

    foreach (grant_wait[i])
      grant_wait[i] = 0;
    grant_wait[1] = second_wait;

    expected_reads = 0;
    for (int b = 0; b < 2; b++) begin
      words = (start_of[b][3:0] == 4'd0) ? 16 : 17;
      for (int k = 0; k < words; k++)
        expected_read[expected_reads++] = {chan_of[b], 5'((int'(start_of[b][8:4]) + k) % 24)};
    end

    // reset between cases
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    ring_wptr          = 9'(ring_position);
    cycle              = 0;
    taken              = 0;
    take_cycle         = -1;
    requests           = 0;
    waited             = 0;
    arrivals           = 0;
    second_arrival     = -1;
    samples            = 0;
    last_sample_cycle  = -1;
    first_sample_cycle = '{-1, -1};
    gap_seen           = '{1'b0, 1'b0};
    previous_req       = 1'b0;
    previous_gnt       = 1'b0;
    due.delete();
    due_data.delete();
    foreach (case_errors[k])
      case_errors[k] = 0;
    @(negedge clk);
    rst_n = 1'b1;

    while (samples < 2 * BURST && cycle < CASE_CYCLES)
      @(posedge clk);
    repeat (20) @(posedge clk);

    // end of case
    if (samples < 2 * BURST)
      fail(END, $sformatf("%0d samples in %0d cycles, expected %0d", samples, cycle,
                           2 * BURST));
    if (requests != expected_reads || arrivals != expected_reads)
      fail(END, $sformatf("%0d reads granted and %0d words returned, expected %0d",
                           requests, arrivals, expected_reads));
    if (busy || det_rd_req)
      fail(END, $sformatf("busy %0b det_rd_req %0b after both bursts", busy, det_rd_req));
  endtask

  // RUN
  initial begin
    int nibbles [3] = '{15, 14, 0};
    int total_cases;
    int total_passed;
    int total_failed;
    int total_errors;

    total_cases  = 0;
    total_passed = 0;
    total_failed = 0;
    total_errors = 0;
    void'($urandom(1));

    foreach (nibbles[n]) begin
      int cases;
      int failed;
      int kind_cases [KINDS];
      int first_delay_low;
      int first_delay_high;
      string counts;

      cases            = 0;
      failed           = 0;
      first_delay_low  = CASE_CYCLES;
      first_delay_high = 0;
      foreach (kind_cases[k])
        kind_cases[k] = 0;

      for (int second_wait = 0; second_wait <= MAX_WAIT; second_wait++) begin
        for (int read_latency = 1; read_latency <= MAX_LATENCY; read_latency++) begin
          bit case_failed;
          run_case(nibbles[n], second_wait, read_latency);
          cases++;
          case_failed = 1'b0;
          foreach (case_errors[k]) begin
            total_errors += case_errors[k];
            if (case_errors[k] != 0) begin
              kind_cases[k]++;
              case_failed = 1'b1;
            end
          end
          failed += case_failed;
          total_passed += !case_failed;
          if (first_sample_cycle[0] >= 0 && take_cycle >= 0) begin
            first_delay_low  = (first_sample_cycle[0] - take_cycle < first_delay_low)
                             ? first_sample_cycle[0] - take_cycle : first_delay_low;
            first_delay_high = (first_sample_cycle[0] - take_cycle > first_delay_high)
                             ? first_sample_cycle[0] - take_cycle : first_delay_high;
          end
        end
      end

      counts = "";
      foreach (kind_cases[k])
        counts = {counts, $sformatf(" %s %0d", kind_name[k], kind_cases[k])};
      $display("RESULT start 16w+%0d: %0d cases (grant wait of read 2 from 0 to %0d, latency 1 to %0d), %0d failed; cases failing by check:%s; first sample %0d to %0d cycles after the descriptor",
               nibbles[n], cases, MAX_WAIT, MAX_LATENCY, failed, counts, first_delay_low,
               first_delay_high);
      total_cases  += cases;
      total_failed += failed;
    end

    $display("RESULT %0d cases, %0d passed, %0d failed, %0d errors", total_cases, total_passed,
             total_failed, total_errors);
    if (total_passed == 3 * (MAX_WAIT + 1) * MAX_LATENCY && total_failed == 0 && total_errors == 0)
      $display("PASS tb_det_fetch_start");
    else
      $display("FAIL tb_det_fetch_start");
    $finish;
  end

endmodule
