module queue_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        clear,
  input logic        hold,
  input logic        push,
  input logic [40:0] push_data,
  input logic [8:0]  ring_wptr,
  input logic        desc_ready
);

  logic        desc_valid [2];
  logic [40:0] desc_data [2];
  logic [15:0] drop_count [2];
  logic [15:0] stale_count [2];

  brx_corr_queue u_design (
    .clk(clk), .rst_n(rst_n), .clear(clear), .hold(hold), .scan_en(1'b0),
    .push(push), .push_data(push_data),
    .ring_wptr(ring_wptr), .desc_valid(desc_valid[0]), .desc_ready(desc_ready),
    .desc_data(desc_data[0]), .queue_drop_count(drop_count[0]),
    .queue_stale_count(stale_count[0]));

  brx_corr_queue_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .clear(clear), .hold(hold), .scan_en(1'b0),
    .push(push), .push_data(push_data),
    .ring_wptr(ring_wptr), .desc_valid(desc_valid[1]), .desc_ready(desc_ready),
    .desc_data(desc_data[1]), .queue_drop_count(drop_count[1]),
    .queue_stale_count(stale_count[1]));

  // ENVIRONMENT
  // The memory test holds the pipeline and clears it in the last cycle of
  // the hold, as in the latency miter.
  logic hold_last;
  logic clear_last;
  logic held;                          // a hold since the last clear

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_last  <= 1'b0;
      clear_last <= 1'b0;
      held       <= 1'b0;
    end else begin
      hold_last  <= hold;
      clear_last <= clear;
      if (clear)
        held <= 1'b0;
      else if (hold)
        held <= 1'b1;
    end
  end

  always_comb begin
    if (hold_last && !hold && rst_n)
      assume (clear_last);
  end

`ifndef OUTPUTS_ONLY
  // INDUCTION INVARIANT
  // Only the top bit of the read pointer differs, and only after a hold
  // that no clear has ended yet.
  always_comb begin
    assert (u_design.read_ptr[4:0] == u_mutant.read_ptr[4:0]);
    if (u_design.read_ptr[5] != u_mutant.read_ptr[5])
      assert (held);
    if (held)
      assert (hold_last);
    // Multiclock induction may stall the clock for its whole depth, so the
    // clear's effect on held is stated here.
    if (clear_last)
      assert (!held);
    assert (u_design.write_ptr == u_mutant.write_ptr);
    assert (u_design.stored == u_mutant.stored);
    assert (u_design.head_loaded == u_mutant.head_loaded);
    assert (u_design.desc_data == u_mutant.desc_data);
    for (int index = 0; index < 64; index++)
      assert (u_design.entry[index] == u_mutant.entry[index]);
  end
`endif

  // EVERY OUTPUT IN EVERY CYCLE
  always_comb begin
    assert (desc_valid[0] == desc_valid[1]);
    assert (desc_data[0] == desc_data[1]);
    assert (drop_count[0] == drop_count[1]);
    assert (stale_count[0] == stale_count[1]);
  end

endmodule
