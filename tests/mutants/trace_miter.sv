module trace_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        clear,
  input logic        hold,
  input logic        start,
  input logic [1:0]  best_state,
  input logic        half,
  input logic        descending,
  input logic [31:0] header,
  input logic        stale,
  input logic [15:0] surv_rdata,
  input logic        out_ready
);

  // The survivor word is shared, which is exact while both read the same
  // addresses, and that is asserted below.
  logic        rreq [2];
  logic [8:0]  raddr [2];
  logic        valid [2];
  logic [31:0] data [2];
  logic        last [2];
  logic        busy [2];
  logic        free [2];

  brx_det_trace #(.NSTATES(4)) u_design (
    .clk(clk), .rst_n(rst_n), .clear(clear), .hold(hold), .scan_en(1'b0), .start(start),
    .best_state(best_state), .half(half), .descending(descending), .header(header),
    .stale(stale), .free(free[0]), .surv_rreq(rreq[0]), .surv_raddr(raddr[0]),
    .surv_rdata(surv_rdata), .out_valid(valid[0]), .out_ready(out_ready),
    .out_data(data[0]), .out_last(last[0]), .busy(busy[0]));

  brx_det_trace_mutant #(.NSTATES(4)) u_mutant (
    .clk(clk), .rst_n(rst_n), .clear(clear), .hold(hold), .scan_en(1'b0), .start(start),
    .best_state(best_state), .half(half), .descending(descending), .header(header),
    .stale(stale), .free(free[1]), .surv_rreq(rreq[1]), .surv_raddr(raddr[1]),
    .surv_rdata(surv_rdata), .out_valid(valid[1]), .out_ready(out_ready),
    .out_data(data[1]), .out_last(last[1]), .busy(busy[1]));

`ifndef OUTPUTS_ONLY
  // INDUCTION INVARIANT
  // Every flop agrees except the first-issue flag and its two delayed
  // copies, and those may differ only where no read goes with them.
  always_comb begin
    assert (u_design.issuing == u_mutant.issuing);
    assert (u_design.next_step == u_mutant.next_step);
    assert (u_design.issue_last == u_mutant.issue_last);
    assert (u_design.read_half == u_mutant.read_half);
    assert (u_design.read_descending == u_mutant.read_descending);
    assert (u_design.issue_best == u_mutant.issue_best);
    assert (u_design.issue_header == u_mutant.issue_header);
    assert (u_design.issue_stale == u_mutant.issue_stale);
    assert (u_design.requested == u_mutant.requested);
    assert (u_design.requested_last == u_mutant.requested_last);
    assert (u_design.arrived == u_mutant.arrived);
    assert (u_design.arrived_last == u_mutant.arrived_last);
    assert (u_design.state == u_mutant.state);
    assert (u_design.bits == u_mutant.bits);
    assert (u_design.trace_header == u_mutant.trace_header);
    assert (u_design.trace_stale == u_mutant.trace_stale);
    assert (u_design.waiting == u_mutant.waiting);
    assert (u_design.word_index == u_mutant.word_index);
    assert (u_design.report == u_mutant.report);
    if (u_design.issue_first != u_mutant.issue_first)
      assert (!u_design.surv_rreq && !u_design.issuing);
    if (u_design.requested_first != u_mutant.requested_first)
      assert (!u_design.requested);
    if (u_design.arrived_first != u_mutant.arrived_first)
      assert (!u_design.arrived);
  end
`endif

  // EVERY OUTPUT IN EVERY CYCLE
  always_comb begin
    assert (rreq[0] == rreq[1]);
    assert (raddr[0] == raddr[1]);
    assert (valid[0] == valid[1]);
    assert (data[0] == data[1]);
    assert (last[0] == last[1]);
    assert (busy[0] == busy[1]);
    assert (free[0] == free[1]);
  end

endmodule
