module latency_miter (
  input logic clk,
  input logic rst_n,
  input logic clear,
  input logic hold,
  input logic start,
  input logic stop
);

  localparam int DEPTH = 20;

  logic [15:0] latency_max [2];
  logic [15:0] latency_min [2];

  brx_corr_latency u_design (
    .clk(clk), .rst_n(rst_n), .clear(clear), .hold(hold), .scan_en(1'b0),
    .start(start), .stop(stop),
    .latency_max(latency_max[0]), .latency_min(latency_min[0]));

  brx_corr_latency_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .clear(clear), .hold(hold), .scan_en(1'b0),
    .start(start), .stop(stop),
    .latency_max(latency_max[1]), .latency_min(latency_min[1]));

  // ENVIRONMENT
  // The memory test holds the pipeline and clears it in the last cycle of
  // the hold (pipe_clear while session is still high). An instant is
  // released 384 input samples after its start, and the correlator restarts
  // from an empty pipeline after a clear, so a stop always has its start
  // recorded since the last clear, and fewer than DEPTH are open.
  logic       hold_last;
  logic       clear_last;
  logic       held;                    // a hold since the last clear
  logic [4:0] open_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_last  <= 1'b0;
      clear_last <= 1'b0;
      held       <= 1'b0;
      open_count <= '0;
    end else begin
      hold_last  <= hold;
      clear_last <= clear;
      if (clear)
        held <= 1'b0;
      else if (hold)
        held <= 1'b1;
      if (clear)
        open_count <= '0;
      else if (!hold)
        open_count <= open_count + 5'(start) - 5'(stop);
    end
  end

  always_comb begin
    if (hold_last && !hold && rst_n)
      assume (clear_last);
    if (!hold && stop)
      assume (open_count != 0);
    if (!hold && start && !stop)
      assume (open_count < DEPTH - 1);
  end

`ifndef OUTPUTS_ONLY
  // INDUCTION INVARIANT
  // The copies differ only in bit 15 of the cycle count, and the start
  // cycles still open carry the same difference unless a hold came since
  // the last clear.
  logic        count_flip;
  logic [15:0] distance;

  assign count_flip = u_design.cycle_count[15] ^ u_mutant.cycle_count[15];
  assign distance = 16'(u_design.write_ptr) + 16'(DEPTH) - 16'(u_design.read_ptr);

  always_comb begin
    assert (u_design.cycle_count[14:0] == u_mutant.cycle_count[14:0]);
    assert (u_design.write_ptr == u_mutant.write_ptr);
    assert (u_design.read_ptr == u_mutant.read_ptr);
    assert (u_design.write_ptr < DEPTH && u_design.read_ptr < DEPTH);
    assert (u_design.reading_valid == u_mutant.reading_valid);
    assert (distance % DEPTH == 16'(open_count));
    if (held)
      assert (hold_last);
    // Multiclock induction may stall the clock for its whole depth, so the
    // clear's effect on held is stated here.
    if (clear_last)
      assert (!held);
    if (u_design.reading_valid)
      assert (u_design.reading == u_mutant.reading);
    for (int index = 0; index < DEPTH; index++)
      if (!held && (16'(index) + 16'(DEPTH) - 16'(u_design.read_ptr)) % DEPTH < 16'(open_count))
        assert ((u_design.start_cycle[index] ^ u_mutant.start_cycle[index]) == {count_flip, 15'd0});
  end
`endif

  // BOTH OUTPUTS IN EVERY CYCLE
  always_comb begin
    assert (latency_max[0] == latency_max[1]);
    assert (latency_min[0] == latency_min[1]);
  end

endmodule
