// Register ring on ring_clk, with configuration and status crossings to clk.
module brx_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_si,
  input  logic        ring_cap,
  input  logic        ring_upd,
  output logic        ring_so,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic [7:0]  cfg_sync_threshold,
  output logic [63:0] cfg_chan_mask,
  output logic [3:0]  cfg_bist_inject,
  input  logic [15:0] overrun_count,
  input  logic [15:0] queue_drop_count,
  input  logic [15:0] queue_stale_count,
  input  logic [15:0] burst_stale_count,
  input  logic [15:0] report_count,
  input  logic [23:0] detect_cycles,
  input  logic [15:0] latency_max,
  input  logic [15:0] latency_min
);

  localparam logic [75:0]  CFG_RESET    = {4'h0, {64{1'b1}}, 8'd48};
  localparam logic [135:0] STATUS_RESET = {16'hFFFF, 120'd0};
  localparam logic [211:0] RING_RESET   = {STATUS_RESET, CFG_RESET};

  // Every register between the compute copy and the counters holds its
  // field xor the field's reset value, so all of them reset to zero. The kit
  // has no set flop, and a reset-to-one bit costs inverters around a reset flop.

  // RING DOMAIN
  logic [211:0] shift_reg;
  logic [211:0] ring_value;
  logic [75:0]  held_cfg;
  logic [75:0]  cfg_send;
  logic [135:0] status_ring;
  logic         cfg_req;
  logic         cfg_ack_ring;
  logic         cfg_pending;
  logic         cfg_start;
  logic [1:0]   ring_wait;
  logic         compute_up;
  logic         update;
  logic         status_req_ring;
  logic         status_ack;
  logic         status_load;

  // CLOCK DOMAIN
  logic [75:0]  cfg_copy;
  logic [135:0] status_snap;
  logic         cfg_req_clk;
  logic         cfg_ack;
  logic         cfg_load;
  logic         ring_up;
  logic         status_req;
  logic         status_ack_clk;
  logic         status_send;
  logic [4:0]   clk_wait;

  // SHIFT REGISTER
  assign update = ~ring_cap & ring_upd;

  assign ring_value = shift_reg ^ RING_RESET;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      shift_reg <= '0;
    else if (ring_cap)
      shift_reg <= {status_ring, held_cfg};
    else if (!ring_upd)
      shift_reg <= {ring_si, ring_value[211:1]} ^ RING_RESET;
  end

  assign ring_so = ring_value[0];

  // HELD CONFIGURATION
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      held_cfg <= '0;
    else if (update)
      held_cfg <= shift_reg[75:0];
  end

  // CONFIGURATION SEND
  brx_sync u_compute_up_sync (
    .clk(ring_clk), .rst_n(ring_rst_n), .d(rst_n), .q(compute_up));

  brx_sync u_cfg_ack_sync (
    .clk(ring_clk), .rst_n(ring_rst_n), .d(cfg_ack), .q(cfg_ack_ring));

  assign cfg_start = cfg_pending & (cfg_req == cfg_ack_ring) & compute_up & (&ring_wait);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      cfg_pending <= 1'b1;
      cfg_req     <= 1'b0;
      ring_wait   <= 2'd0;
    end else begin
      if (!(&ring_wait))
        ring_wait <= ring_wait + 2'd1;
      if (update | ~compute_up)
        cfg_pending <= 1'b1;
      else if (cfg_start)
        cfg_pending <= 1'b0;
      if (cfg_start)
        cfg_req <= ~cfg_req;
    end
  end

  // The send register has no reset: a reset in mid-transfer must leave the
  // compute side loading a whole value, old or new.
  logic cfg_send_clk;

  brx_clock_gate u_cg_cfg_send (
    .clk(ring_clk), .enable(cfg_start), .test_enable(scan_en), .gated_clk(cfg_send_clk));

  always_ff @(posedge cfg_send_clk)
    cfg_send <= held_cfg;

  // CONFIGURATION COPY
  brx_sync u_cfg_req_sync (
    .clk(clk), .rst_n(rst_n), .d(cfg_req), .q(cfg_req_clk));

  brx_sync u_ring_up_sync (
    .clk(clk), .rst_n(rst_n), .d(ring_rst_n), .q(ring_up));

  assign cfg_load = cfg_req_clk ^ cfg_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= cfg_req_clk;
  end

  // The ring reset's return to defaults opens the gate as well.
  logic load_cfg_copy;
  logic cfg_copy_clk;

  assign load_cfg_copy = cfg_load | ~ring_up;

  brx_clock_gate u_cg_cfg_copy (
    .clk(clk), .enable(load_cfg_copy), .test_enable(scan_en), .gated_clk(cfg_copy_clk));

  always_ff @(posedge cfg_copy_clk or negedge rst_n) begin
    if (!rst_n)
      cfg_copy <= CFG_RESET;
    else if (!ring_up)
      cfg_copy <= CFG_RESET;
    else
      cfg_copy <= cfg_send ^ CFG_RESET;
  end

  assign cfg_sync_threshold = cfg_copy[7:0];
  assign cfg_chan_mask      = cfg_copy[71:8];
  assign cfg_bist_inject    = cfg_copy[75:72];

  // STATUS SNAPSHOT
  brx_sync u_status_ack_sync (
    .clk(clk), .rst_n(rst_n), .d(status_ack), .q(status_ack_clk));

  assign status_send = (status_req == status_ack_clk) & (&clk_wait);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_req <= 1'b0;
      clk_wait   <= 5'd0;
    end else begin
      if (!(&clk_wait))
        clk_wait <= clk_wait + 5'd1;
      if (status_send)
        status_req <= ~status_req;
    end
  end

  // No reset here either, for the same reason as the send register.
  logic status_snap_clk;

  brx_clock_gate u_cg_status_snap (
    .clk(clk), .enable(status_send), .test_enable(scan_en), .gated_clk(status_snap_clk));

  always_ff @(posedge status_snap_clk)
    status_snap <= {latency_min, latency_max, detect_cycles, report_count,
                    burst_stale_count, queue_stale_count, queue_drop_count,
                    overrun_count} ^ STATUS_RESET;

  // STATUS COPY
  brx_sync u_status_req_sync (
    .clk(ring_clk), .rst_n(ring_rst_n), .d(status_req), .q(status_req_ring));

  assign status_load = status_req_ring ^ status_ack;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      status_ack <= 1'b0;
    else
      status_ack <= status_req_ring;
  end

  logic status_ring_clk;

  brx_clock_gate u_cg_status_ring (
    .clk(ring_clk), .enable(status_load), .test_enable(scan_en), .gated_clk(status_ring_clk));

  always_ff @(posedge status_ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      status_ring <= '0;
    else
      status_ring <= status_snap;
  end

endmodule
