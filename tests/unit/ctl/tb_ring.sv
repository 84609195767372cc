// Ring bench: ring access, configuration and status crossings, resets.
`timescale 1ns/1ps
module tb_ring;

  localparam real CLK_PERIOD  = 8.695;
  localparam real RING_PERIOD = 50.0;
  localparam real RESET_MIN   = 200.0;
  localparam logic [75:0]  CFG_RESET    = {4'h0, {64{1'b1}}, 8'd48};
  localparam logic [135:0] STATUS_RESET = {16'hFFFF, 120'd0};
  localparam int MAX_AGE = 115;               // 1 us in clk cycles

  // CLOCKS AT A RANDOM PHASE
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  real  clk_phase;

  initial begin
    clk_phase = real'($urandom_range(8000)) / 1000.0;
    #(clk_phase);
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // DUT WITH THE TOP'S RESET SYNCHRONIZERS
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        rst_sync_n;
  logic        ring_rst_sync_n;
  logic        ring_si = 1'b0;
  logic        ring_cap = 1'b0;
  logic        ring_upd = 1'b0;
  logic        ring_so;
  logic [7:0]  cfg_sync_threshold;
  logic [63:0] cfg_chan_mask;
  logic [3:0]  cfg_bist_inject;
  logic [23:0] count = '0;
  logic [135:0] status_in;

  brx_reset_sync u_rst_sync (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .rst_sync_n(rst_sync_n));

  brx_reset_sync u_ring_rst_sync (
    .clk(ring_clk), .rst_n(ring_rst_n), .test_mode(1'b0), .rst_sync_n(ring_rst_sync_n));

  brx_ring u_ring (
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_sync_n),
    .ring_si(ring_si), .ring_cap(ring_cap), .ring_upd(ring_upd), .ring_so(ring_so),
    .clk(clk), .rst_n(rst_sync_n), .scan_en(1'b0),
    .cfg_sync_threshold(cfg_sync_threshold), .cfg_chan_mask(cfg_chan_mask),
    .cfg_bist_inject(cfg_bist_inject),
    .overrun_count(status_in[15:0]), .queue_drop_count(status_in[31:16]),
    .queue_stale_count(status_in[47:32]), .burst_stale_count(status_in[63:48]),
    .report_count(status_in[79:64]), .detect_cycles(status_in[103:80]),
    .latency_max(status_in[119:104]), .latency_min(status_in[135:120]));

  // STATUS STIMULUS
  // Every field is a different function of one cycle count, so a status
  // made of two snapshots cannot decode consistently.
  function automatic logic [135:0] status_of(input logic [23:0] value);
    logic [15:0] low;
    low = value[15:0];
    return {~{low[7:0], low[15:8]}, low - 16'd3, value, low ^ 16'h5555,
            {low[7:0], low[15:8]}, low + 16'd7, ~low, low};
  endfunction

  function automatic bit status_ok(input logic [135:0] status);
    return status == status_of(status[103:80]);
  endfunction

  assign status_in = status_of(count);

  always @(posedge clk)
    count <= count + 24'd1;

  // CHECK COUNTERS
  int errors = 0;
  int checks = 0;
  int max_age = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 30)
      $display("ERROR %0.1f ns: %s", $realtime, what);
  endtask

  // MODEL OF THE HELD CONFIGURATION
  logic [75:0] model_held = CFG_RESET;
  logic [75:0] legal_cfg [$];

  function automatic bit is_legal(input logic [75:0] value);
    if (value == CFG_RESET)
      return 1'b1;
    foreach (legal_cfg[i])
      if (legal_cfg[i] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  bit started = 1'b0;

  // The compute copy may only ever hold a configuration the ring held.
  always @(posedge clk) begin
    if (started && !is_legal({cfg_bist_inject, cfg_chan_mask, cfg_sync_threshold}))
      fail("compute copy holds a mixed configuration");
  end

  // The ring copy of the status must always be one whole snapshot.
  always @(posedge ring_clk) begin
    if (started && !status_ok(u_ring.status_ring ^ STATUS_RESET) && u_ring.status_ring !== '0)
      fail("ring copy of status is not one snapshot");
  end

  // RING ACCESS
  logic [23:0]  capture_count;
  logic [211:0] last_read;
  real          stale_until = 0.0;           // age check off until then
  int           ring_resets = 0;

  bit  capture_live;
  real capture_time;

  always @(posedge ring_clk) begin
    if (ring_cap) begin
      capture_count = count;
      capture_live  = ring_rst_sync_n;
      capture_time  = $realtime;
    end
  end

  task automatic ring_idle(input int edges);
    repeat (edges) begin
      @(negedge ring_clk);
      ring_cap = 1'b0;
      ring_upd = 1'b0;
      ring_si  = 1'($urandom);
    end
  endtask

  task automatic ring_shift(input logic [211:0] value);
    for (int i = 0; i < 212; i++) begin
      @(negedge ring_clk);
      ring_cap = 1'b0;
      ring_upd = 1'b0;
      ring_si  = value[i];
    end
  endtask

  task automatic ring_update();
    @(negedge ring_clk);
    ring_upd = 1'b1;
    ring_si  = 1'($urandom);
    @(posedge ring_clk);
    if (ring_rst_sync_n) begin
      model_held = u_ring.ring_value[75:0];
      legal_cfg.push_back(model_held);
    end
    @(negedge ring_clk);
    ring_upd = 1'b0;
  endtask

  task automatic ring_write(input logic [75:0] cfg);
    ring_shift({$urandom, $urandom, $urandom, $urandom, 8'($urandom), cfg});
    ring_update();
  endtask

  // Capture, then shift everything out and compare with the model.
  task automatic ring_read(input bit check_status);
    logic [211:0] value;
    int           age;
    int           resets_before;
    resets_before = ring_resets;
    @(negedge ring_clk);
    ring_cap = 1'b1;
    @(negedge ring_clk);
    ring_cap = 1'b0;
    for (int i = 0; i < 212; i++) begin
      value[i] = ring_so;
      @(negedge ring_clk);
      ring_si = 1'($urandom);
    end
    last_read = value;
    if ((ring_resets != resets_before) || !capture_live)
      return;
    checks++;
    if (value[75:0] !== model_held)
      fail($sformatf("read configuration %h, held %h", value[75:0], model_held));
    if (check_status) begin
      if (!status_ok(value[211:76]) && !((value[211:76] == STATUS_RESET) && (capture_time <= stale_until)))
        fail($sformatf("captured status %h is not one snapshot", value[211:76]));
      age = int'(capture_count - value[179:156]);
      if ((capture_time > stale_until) && (age > MAX_AGE))
        fail($sformatf("captured status %0d cycles old", age));
      if ((capture_time > stale_until) && (age > max_age))
        max_age = age;
    end
  endtask

  task automatic check_copy(input string when);
    checks++;
    if ({cfg_bist_inject, cfg_chan_mask, cfg_sync_threshold} !== model_held)
      fail($sformatf("%s: compute copy %h, held %h", when,
                     {cfg_bist_inject, cfg_chan_mask, cfg_sync_threshold}, model_held));
  endtask

  function automatic logic [75:0] random_cfg();
    return {4'($urandom), $urandom, $urandom, 8'($urandom)};
  endfunction

  // RESETS
  // kind 1 is rst_n, kind 2 is ring_rst_n, kind 3 is both.
  task automatic pulse_reset(input int kind, input real length);
    stale_until = 1.0e15;
    if (kind[0])
      rst_n = 1'b0;
    if (kind[1]) begin
      ring_rst_n = 1'b0;
      ring_resets++;
    end
    #(100.0);
    checks++;
    if ({cfg_bist_inject, cfg_chan_mask, cfg_sync_threshold} !== CFG_RESET)
      fail($sformatf("copy not at reset values 100 ns into reset kind %0d", kind));
    #(length - 100.0);
    if (kind[1])
      model_held = CFG_RESET;
    stale_until = $realtime + 1000.0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // FIRST SEND AFTER RING RESET
  // Rising ring_clk edges are numbered from the release of ring_rst_n. Rises 1
  // and 2 only clock the reset synchronizer. A rise is active when the
  // synchronized reset was already high before it, so rise 3 is active edge 1.
  // The ring waits active edges 1 to 3 and must toggle cfg_req on active edge 4.
  localparam int SEND_EDGE = 4;
  localparam int WATCH_RISES = 12;

  int first_send_checks = 0;
  int first_send_errors = 0;

  task automatic first_send(input bit early_updates);
    logic [WATCH_RISES+1:1] update_rises;    // rises with ring_upd high
    logic        live;
    logic        req_before;
    logic [75:0] shift_before;
    real         delay;
    int          active = 0;
    int          first_active = 0;
    int          send_edge = 0;

    // Updates on a random set of rises 1 to 6, one of them on active edges 1 to 3.
    update_rises = '0;
    if (early_updates)
      while (update_rises[5:3] == '0)
        update_rises[6:1] = 6'($urandom);

    ring_write(random_cfg());
    ring_idle(10);
    if (!u_ring.compute_up)
      fail("compute domain is not up before the ring reset");

    // Release at a random phase at least 1 ns away from a rising edge.
    @(negedge ring_clk);
    delay = 1.0 + real'($urandom_range(23000)) / 1000.0;
    if ($urandom_range(1) == 1)
      delay += 25.0;
    #(delay);
    pulse_reset(2, RESET_MIN + RING_PERIOD * real'($urandom_range(2)));

    // The DUT only changes on rising edges, so each rise is judged from the
    // values before it and at the falling edge after it.
    ring_cap = 1'b0;
    ring_upd = update_rises[1];
    for (int rise = 1; rise <= WATCH_RISES; rise++) begin
      live         = ring_rst_sync_n;
      req_before   = u_ring.cfg_req;
      shift_before = u_ring.ring_value[75:0];
      @(posedge ring_clk);
      @(negedge ring_clk);
      if (live) begin
        active++;
        if (first_active == 0)
          first_active = rise;
        if (ring_upd) begin
          model_held = shift_before;
          legal_cfg.push_back(model_held);
        end
        if ((send_edge == 0) && (u_ring.cfg_req !== req_before))
          send_edge = active;
      end
      ring_upd = update_rises[rise + 1];
      ring_si  = 1'($urandom);
    end

    checks++;
    first_send_checks++;
    if (first_active != 3)
      fail($sformatf("first active ring edge is rise %0d after ring_rst_n, expected 3", first_active));
    if (send_edge != SEND_EDGE)
      first_send_errors++;
    if (send_edge == 0)
      fail($sformatf("first send after ring_rst_n missing in %0d active edges", active));
    else if (send_edge != SEND_EDGE)
      fail($sformatf("first send after ring_rst_n on active edge %0d, expected %0d (updates on rises %b, release %0.1f ns after a falling edge)",
                     send_edge, SEND_EDGE, update_rises[6:1], delay));

    ring_idle(20);
    check_copy(early_updates ? "after ring reset with early updates" : "after ring reset without update");
    ring_read(1'b1);
  endtask

  // RUN
  int          kind;
  real         offset;
  logic [75:0] cfg;
  logic [23:0] count_at_reset;

  initial begin
    #(1010.0);
    started = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    stale_until = $realtime + 1000.0;
    #(2000.0);

    // reset values
    check_copy("after power-up");
    ring_read(1'b1);

    // writes and reads from a random start
    for (int i = 0; i < 20; i++) begin
      ring_write(random_cfg());
      ring_idle(10 + $urandom_range(20));
      check_copy("0.5 us after update");
      ring_read(1'b1);
    end

    // back-to-back updates, the last one must win
    for (int i = 0; i < 10; i++) begin
      ring_shift({136'd0, random_cfg()});
      ring_update();
      ring_update();
      ring_idle(20);
      check_copy("after repeated update");
    end

    // capture while rst_n is low returns status from before the reset
    for (int i = 0; i < 10; i++) begin
      ring_idle($urandom_range(9));
      fork
        pulse_reset(1, 6000.0);
        begin
          count_at_reset = count;
          #(500.0);
          ring_read(1'b0);
          checks++;
          if (int'(count_at_reset - last_read[179:156]) > MAX_AGE)
            fail("capture under rst_n did not return the last status before it");
        end
      join
      ring_idle(40);
      check_copy("after long rst_n");
      ring_read(1'b1);
    end

    // the first two ring edges after ring_rst_n are ignored
    for (int i = 0; i < 10; i++) begin
      logic [213:0] stream;
      cfg = random_cfg();
      stream = {136'd0, cfg, 2'b11};
      ring_write(random_cfg());
      @(negedge ring_clk);
      #(1.0);
      pulse_reset(2, RESET_MIN);
      for (int b = 0; b < 214; b++) begin
        if (b > 0)
          @(negedge ring_clk);
        ring_si = stream[b];
      end
      ring_update();
      checks++;
      if (model_held !== cfg)
        fail($sformatf("held %h after the first access, expected %h", model_held, cfg));
      ring_idle(20);
      check_copy("after ring reset and first access");
    end

    // first send after ring_rst_n, with and without early updates
    for (int i = 0; i < 40; i++)
      first_send(i[0]);

    // access in the first cycle after rst_n ends
    for (int i = 0; i < 10; i++) begin
      ring_shift({136'd0, random_cfg()});
      @(negedge ring_clk);
      pulse_reset(1, RESET_MIN + real'($urandom_range(100)));
      ring_upd = 1'b1;
      @(posedge ring_clk);
      model_held = u_ring.ring_value[75:0];
      legal_cfg.push_back(model_held);
      @(negedge ring_clk);
      ring_upd = 1'b0;
      ring_idle(20);
      check_copy("update in the first ring cycle after rst_n");
    end

    // a reset of minimum length in every clk cycle of a configuration transfer
    for (kind = 1; kind <= 3; kind++) begin
      for (int step = 0; step < 48; step++) begin
        ring_write(random_cfg());
        offset = step * CLK_PERIOD + real'($urandom_range(1000)) / 1000.0;
        fork
          begin
            #(offset);
            pulse_reset(kind, RESET_MIN);
          end
          ring_idle(4 + step / 5 + 6);
        join
        ring_idle(30);
        check_copy($sformatf("reset kind %0d at %0.1f ns into a transfer", kind, offset));
        ring_read(1'b1);
      end
    end

    // a reset of minimum length in every clk cycle of a status transfer
    for (kind = 1; kind <= 3; kind++) begin
      for (int step = 0; step < 32; step++) begin
        @(posedge clk iff u_ring.status_send);
        #(step * CLK_PERIOD + 1.0);
        pulse_reset(kind, RESET_MIN);
        ring_idle(30);
        check_copy($sformatf("reset kind %0d in status transfer cycle %0d", kind, step));
        ring_read(1'b1);
      end
    end

    // random resets during traffic
    for (int i = 0; i < 40; i++) begin
      fork
        begin
          #(real'($urandom_range(15000)));
          pulse_reset($urandom_range(3, 1), RESET_MIN + real'($urandom_range(400)));
        end
        begin
          ring_write(random_cfg());
          ring_read(1'b1);
        end
      join
      ring_idle(30);
      check_copy("after reset during traffic");
      ring_read(1'b1);
    end

    $display("RESULT checks=%0d max_status_age_cycles=%0d first_send=%0d/%0d errors=%0d",
             checks, max_age, first_send_errors, first_send_checks, errors);
    if (errors == 0)
      $display("PASS tb_ring");
    else
      $display("FAIL tb_ring");
    $finish;
  end

endmodule
