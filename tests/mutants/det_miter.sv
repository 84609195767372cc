module det_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        clear,
  input logic        hold,
  input logic        desc_valid,
  input logic [5:0]  desc_chan,
  input logic [8:0]  desc_start,
  input logic [14:0] desc_stamp,
  input logic [5:0]  desc_foff,
  input logic [4:0]  desc_quality,
  input logic        det_rd_gnt,
  input logic        det_rd_valid,
  input logic [63:0] det_rd_data,
  input logic [8:0]  ring_wptr,
  input logic [15:0] surv_rdata,
  input logic        out_ready
);

  logic        desc_ready [2];
  logic        rd_req [2];
  logic [5:0]  rd_chan [2];
  logic [4:0]  rd_word [2];
  logic        wreq [2];
  logic [8:0]  waddr [2];
  logic [15:0] wdata [2];
  logic        rreq [2];
  logic [8:0]  raddr [2];
  logic        valid [2];
  logic [31:0] data [2];
  logic        last [2];
  logic [23:0] cycles [2];
  logic [15:0] stale_count [2];
  logic        busy [2];

  // CLOCK GATE
  // The design's gate opens on desc_valid, det_busy or pipe_clear. The
  // mutant copy gets every edge, as with SCE stuck at 1 (draw 16), fetch
  // busy stuck at 1 (draw 27) or det_busy stuck at 1 in the enable (control
  // draw 90), so its busy output is not compared. With NO_BUSY the design's
  // gate ignores busy, a change that does matter.
  logic gate_enable;
  logic gate_open;
  logic clk_det;

`ifdef NO_BUSY
  assign gate_enable = desc_valid | clear;
`else
  assign gate_enable = desc_valid | busy[0] | clear;
`endif

  always_latch begin
    if (!clk)
      gate_open = gate_enable;
  end

  // With FETCH_MUTANT both copies get every edge, and the second one reads
  // through a changed fetch (control draw 97, burst_stale without its reset).
`ifdef FETCH_MUTANT
  assign clk_det = clk;
`else
  assign clk_det = clk & gate_open;
`endif

  brx_det #(.NSTATES(4)) u_design (
    .clk(clk_det), .rst_n(rst_n), .clear(clear), .hold(hold), .scan_en(1'b0),
    .desc_valid(desc_valid), .desc_ready(desc_ready[0]), .desc_chan(desc_chan),
    .desc_start(desc_start), .desc_stamp(desc_stamp), .desc_foff(desc_foff),
    .desc_quality(desc_quality), .det_rd_req(rd_req[0]), .det_rd_chan(rd_chan[0]),
    .det_rd_word(rd_word[0]), .det_rd_gnt(det_rd_gnt), .det_rd_valid(det_rd_valid),
    .det_rd_data(det_rd_data), .ring_wptr(ring_wptr), .surv_wreq(wreq[0]),
    .surv_waddr(waddr[0]), .surv_wdata(wdata[0]), .surv_rreq(rreq[0]), .surv_raddr(raddr[0]),
    .surv_rdata(surv_rdata), .out_valid(valid[0]), .out_ready(out_ready), .out_data(data[0]),
    .out_last(last[0]), .detect_cycles(cycles[0]), .burst_stale_count(stale_count[0]),
    .busy(busy[0]));

`ifdef FETCH_MUTANT
  brx_det_mutant #(.NSTATES(4)) u_mutant (
`else
  brx_det #(.NSTATES(4)) u_mutant (
`endif
    .clk(clk), .rst_n(rst_n), .clear(clear), .hold(hold), .scan_en(1'b0),
    .desc_valid(desc_valid), .desc_ready(desc_ready[1]), .desc_chan(desc_chan),
    .desc_start(desc_start), .desc_stamp(desc_stamp), .desc_foff(desc_foff),
    .desc_quality(desc_quality), .det_rd_req(rd_req[1]), .det_rd_chan(rd_chan[1]),
    .det_rd_word(rd_word[1]), .det_rd_gnt(det_rd_gnt), .det_rd_valid(det_rd_valid),
    .det_rd_data(det_rd_data), .ring_wptr(ring_wptr), .surv_wreq(wreq[1]),
    .surv_waddr(waddr[1]), .surv_wdata(wdata[1]), .surv_rreq(rreq[1]), .surv_raddr(raddr[1]),
    .surv_rdata(surv_rdata), .out_valid(valid[1]), .out_ready(out_ready), .out_data(data[1]),
    .out_last(last[1]), .detect_cycles(cycles[1]), .burst_stale_count(stale_count[1]),
    .busy(busy[1]));

  // ENVIRONMENT
  // The slot buffer grants only a raised read request and returns one word
  // for each grant.
  logic [4:0] owed;                    // granted words not yet returned

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      owed <= '0;
    else if (clear)
      owed <= '0;
    else
      owed <= owed + 5'(det_rd_gnt) - 5'(det_rd_valid);
  end

  always_comb begin
    if (det_rd_gnt)
      assume (rd_req[0]);
    if (det_rd_valid)
      assume (owed != 0);
  end

`ifndef OUTPUTS_ONLY
  // INDUCTION INVARIANT
  // Read counts, pointers and pipeline flags keep their reachable relations.
  always_comb begin
    assert (u_design.u_fetch.read_pointer < 5 && u_design.u_fetch.write_pointer < 5);
    assert (!u_design.u_trace.issue_last || u_design.u_trace.surv_rreq);
    assert (!u_design.u_trace.requested_last || u_design.u_trace.requested);
    assert (!u_design.u_trace.arrived_last || u_design.u_trace.arrived);
    assert (!u_design.u_trace.issue_first || u_design.u_trace.surv_rreq);
    assert (!u_design.u_trace.requested_first || u_design.u_trace.requested);
    assert (!u_design.u_trace.arrived_first || u_design.u_trace.arrived);
    assert (!u_design.u_fetch.det_rd_req || u_design.u_fetch.burst_valid);
    assert (u_design.u_fetch.words_to_receive == 0 || u_design.u_fetch.burst_valid);
    assert (!(u_design.u_acs.capture || u_design.u_acs.scanning || u_design.u_acs.best_valid)
            || (u_design.queued && !u_design.queued_best_valid));
    assert (!u_design.u_fetch.burst_done || u_design.u_fetch.filled != 0);
    assert (int'(u_design.u_fetch.words_to_receive)
            == int'(u_design.u_fetch.words_to_request) + int'(u_design.u_fetch.det_rd_req) + int'(owed));
    assert (u_design.u_fetch.words_to_request <= 17 && u_design.u_fetch.words_to_receive <= 17);
    assert (int'(u_design.u_fetch.reserved)
            == int'(u_design.u_fetch.filled) + int'(owed) + int'(u_design.u_fetch.det_rd_req));
    assert (u_design.u_fetch.reserved <= 5);
    assert (int'(u_design.u_acs.capture) + int'(u_design.u_acs.scanning)
            + int'(u_design.u_acs.best_valid) <= 1);
    assert (!u_design.u_acs.scanning || u_design.u_acs.scan_index != 0);
  end

  // Every flop agrees, except four that the design holds while its gate is
  // closed and the mutant copy reloads. Each may differ only while nothing
  // reads it.
  always_comb begin
    assert (u_design.acs_header == u_mutant.acs_header);
    assert (u_design.acs_stale == u_mutant.acs_stale);
    assert (u_design.queued_best == u_mutant.queued_best);
    assert (u_design.queued_descending == u_mutant.queued_descending);
    assert (u_design.queued_half == u_mutant.queued_half);
    assert (u_design.queued_header == u_mutant.queued_header);
    assert (u_design.queued_stale == u_mutant.queued_stale);
    assert (u_design.read_header == u_mutant.read_header);
    assert (u_design.acs_half == u_mutant.acs_half);
    assert (u_design.acs_header_valid == u_mutant.acs_header_valid);
    assert (u_design.burst_descending == u_mutant.burst_descending);
    assert (u_design.burst_stale_count == u_mutant.burst_stale_count);
    assert (u_design.detect_cycles == u_mutant.detect_cycles);
    assert (u_design.half_descending == u_mutant.half_descending);
    assert (u_design.in_burst == u_mutant.in_burst);
    assert (u_design.metric_valid == u_mutant.metric_valid);
    assert (u_design.queued == u_mutant.queued);
    assert (u_design.queued_best_valid == u_mutant.queued_best_valid);
    assert (u_design.surv_waddr == u_mutant.surv_waddr);
    assert (u_design.surv_wreq == u_mutant.surv_wreq);
    assert (u_design.write_index == u_mutant.write_index);
    assert (u_design.u_acs.best_metric == u_mutant.u_acs.best_metric);
    assert (u_design.u_acs.best_state == u_mutant.u_acs.best_state);
    assert (u_design.u_acs.decision == u_mutant.u_acs.decision);
    assert (u_design.u_acs.final_metric == u_mutant.u_acs.final_metric);
    assert (u_design.u_acs.metric == u_mutant.u_acs.metric);
    assert (u_design.u_acs.survivor == u_mutant.u_acs.survivor);
    assert (u_design.u_acs.best_valid == u_mutant.u_acs.best_valid);
    assert (u_design.u_acs.capture == u_mutant.u_acs.capture);
    assert (u_design.u_acs.scan_index == u_mutant.u_acs.scan_index);
    assert (u_design.u_acs.scanning == u_mutant.u_acs.scanning);
    assert (u_design.u_fetch.slot == u_mutant.u_fetch.slot);
    assert (u_design.u_fetch.sample == u_mutant.u_fetch.sample);
    assert (u_design.u_fetch.burst_done == u_mutant.u_fetch.burst_done);
    assert (u_design.u_fetch.burst_start == u_mutant.u_fetch.burst_start);
    assert (u_design.u_fetch.burst_valid == u_mutant.u_fetch.burst_valid);
    assert (u_design.u_fetch.det_rd_chan == u_mutant.u_fetch.det_rd_chan);
    assert (u_design.u_fetch.det_rd_req == u_mutant.u_fetch.det_rd_req);
    assert (u_design.u_fetch.det_rd_word == u_mutant.u_fetch.det_rd_word);
    assert (u_design.u_fetch.filled == u_mutant.u_fetch.filled);
    assert (u_design.u_fetch.in_burst == u_mutant.u_fetch.in_burst);
    assert (u_design.u_fetch.next_word == u_mutant.u_fetch.next_word);
    assert (u_design.u_fetch.nibble == u_mutant.u_fetch.nibble);
    assert (u_design.u_fetch.read_pointer == u_mutant.u_fetch.read_pointer);
    assert (u_design.u_fetch.reserved == u_mutant.u_fetch.reserved);
    assert (u_design.u_fetch.sample_first == u_mutant.u_fetch.sample_first);
    assert (u_design.u_fetch.sample_last == u_mutant.u_fetch.sample_last);
    assert (u_design.u_fetch.sample_valid == u_mutant.u_fetch.sample_valid);
    assert (u_design.u_fetch.stale == u_mutant.u_fetch.stale);
    assert (u_design.u_fetch.step == u_mutant.u_fetch.step);
    assert (u_design.u_fetch.words_to_receive == u_mutant.u_fetch.words_to_receive);
    assert (u_design.u_fetch.words_to_request == u_mutant.u_fetch.words_to_request);
    assert (u_design.u_fetch.write_pointer == u_mutant.u_fetch.write_pointer);
    assert (u_design.u_trace.bits == u_mutant.u_trace.bits);
    assert (u_design.u_trace.issue_best == u_mutant.u_trace.issue_best);
    assert (u_design.u_trace.issue_header == u_mutant.u_trace.issue_header);
    assert (u_design.u_trace.issue_stale == u_mutant.u_trace.issue_stale);
    assert (u_design.u_trace.read_descending == u_mutant.u_trace.read_descending);
    assert (u_design.u_trace.read_half == u_mutant.u_trace.read_half);
    assert (u_design.u_trace.report == u_mutant.u_trace.report);
    assert (u_design.u_trace.state == u_mutant.u_trace.state);
    assert (u_design.u_trace.trace_header == u_mutant.u_trace.trace_header);
    assert (u_design.u_trace.trace_stale == u_mutant.u_trace.trace_stale);
    assert (u_design.u_trace.arrived == u_mutant.u_trace.arrived);
    assert (u_design.u_trace.arrived_first == u_mutant.u_trace.arrived_first);
    assert (u_design.u_trace.arrived_last == u_mutant.u_trace.arrived_last);
    assert (u_design.u_trace.issue_first == u_mutant.u_trace.issue_first);
    assert (u_design.u_trace.issue_last == u_mutant.u_trace.issue_last);
    assert (u_design.u_trace.issuing == u_mutant.u_trace.issuing);
    assert (u_design.u_trace.next_step == u_mutant.u_trace.next_step);
    assert (u_design.u_trace.out_last == u_mutant.u_trace.out_last);
    assert (u_design.u_trace.out_valid == u_mutant.u_trace.out_valid);
    assert (u_design.u_trace.requested == u_mutant.u_trace.requested);
    assert (u_design.u_trace.requested_first == u_mutant.u_trace.requested_first);
    assert (u_design.u_trace.requested_last == u_mutant.u_trace.requested_last);
    assert (u_design.u_trace.surv_raddr == u_mutant.u_trace.surv_raddr);
    assert (u_design.u_trace.surv_rreq == u_mutant.u_trace.surv_rreq);
    assert (u_design.u_trace.waiting == u_mutant.u_trace.waiting);
    assert (u_design.u_trace.word_index == u_mutant.u_trace.word_index);
    if (u_design.metric_first != u_mutant.metric_first)
      assert (!u_design.metric_valid);
    if (u_design.metric_last != u_mutant.metric_last)
      assert (!u_design.metric_valid);
    if (u_design.u_acs.bm != u_mutant.u_acs.bm)
      assert (!u_design.metric_valid);
    if (u_design.u_fetch.burst_stale != u_mutant.u_fetch.burst_stale)
      assert (!u_design.u_fetch.burst_done && !u_design.u_fetch.burst_valid);
  end
`endif

  // EVERY OUTPUT IN EVERY CYCLE
  always_comb begin
    assert (desc_ready[0] == desc_ready[1]);
    assert (rd_req[0] == rd_req[1]);
    assert (rd_chan[0] == rd_chan[1]);
    assert (rd_word[0] == rd_word[1]);
    assert (wreq[0] == wreq[1]);
    assert (waddr[0] == waddr[1]);
    assert (wdata[0] == wdata[1]);
    assert (rreq[0] == rreq[1]);
    assert (raddr[0] == raddr[1]);
    assert (valid[0] == valid[1]);
    assert (data[0] == data[1]);
    assert (last[0] == last[1]);
    assert (cycles[0] == cycles[1]);
    assert (stale_count[0] == stale_count[1]);
`ifdef FETCH_MUTANT
    assert (busy[0] == busy[1]);
`endif
  end

endmodule
