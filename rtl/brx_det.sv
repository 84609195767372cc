// Reduced-state Viterbi detector, one trellis step per cycle, burst-serial.
module brx_det #(
  parameter int NSTATES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        hold,
  input  logic        scan_en,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [5:0]  desc_chan,
  input  logic [8:0]  desc_start,
  input  logic [14:0] desc_stamp,
  input  logic [5:0]  desc_foff,
  input  logic [4:0]  desc_quality,
  output logic        det_rd_req,
  output logic [5:0]  det_rd_chan,
  output logic [4:0]  det_rd_word,
  input  logic        det_rd_gnt,
  input  logic        det_rd_valid,
  input  logic [63:0] det_rd_data,
  input  logic [8:0]  ring_wptr,
  output logic        surv_wreq,
  output logic [8:0]  surv_waddr,
  output logic [15:0] surv_wdata,
  output logic        surv_rreq,
  output logic [8:0]  surv_raddr,
  input  logic [15:0] surv_rdata,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_last,
  output logic [23:0] detect_cycles,
  output logic [15:0] burst_stale_count,
  output logic        busy
);

  localparam int K = $clog2(NSTATES);

  // FETCH
  logic       advance;
  logic       sample_valid;
  logic [3:0] sample;
  logic       sample_first;
  logic       sample_last;
  logic       burst_done;
  logic       burst_stale;
  logic       stale_event;
  logic       fetch_busy;

  brx_det_fetch u_fetch (
    .clk(clk), .rst_n(rst_n), .clear(clear), .hold(hold),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_chan(desc_chan),
    .desc_start(desc_start),
    .det_rd_req(det_rd_req), .det_rd_chan(det_rd_chan), .det_rd_word(det_rd_word),
    .det_rd_gnt(det_rd_gnt), .det_rd_valid(det_rd_valid), .det_rd_data(det_rd_data),
    .ring_wptr(ring_wptr),
    .advance(advance), .sample_valid(sample_valid), .sample(sample),
    .sample_first(sample_first), .sample_last(sample_last),
    .burst_done(burst_done), .burst_stale(burst_stale), .stale_event(stale_event),
    .busy(fetch_busy));

  // HEADERS
  // A header follows its burst from the reader to the ACS, then to the
  // traceback queue, the traceback and the report register.
  logic [31:0] read_header;
  logic        acs_header_valid;
  logic [31:0] acs_header;
  logic        acs_stale;

  always_ff @(posedge clk) begin
    if (desc_valid && desc_ready)
      read_header <= {desc_chan, desc_stamp, desc_foff, desc_quality};
  end

  // BRANCH METRIC STAGE
  logic metric_valid;
  logic metric_first;
  logic metric_last;
  logic step;
  logic blocked;

  // STEP CONTROL
  logic       in_burst;
  logic       acs_half;
  logic [1:0] half_descending;
  logic       burst_descending;
  logic [7:0] write_index;
  logic       new_half;
  logic       step_half;
  logic       step_descending;
  logic [7:0] step_index;

  // TRACEBACK QUEUE
  logic         queued;
  logic [31:0]  queued_header;
  logic         queued_stale;
  logic         queued_half;
  logic         queued_descending;
  logic         queued_best_valid;
  logic [K-1:0] queued_best;
  logic         trace_start;
  logic         trace_free;
  logic         trace_busy;

  // A burst's first step waits while the traceback queue still holds the
  // burst that last wrote the same half, and its last step waits for the
  // queue to empty.
  assign new_half = ~acs_half;
  assign blocked  = metric_valid
                  & ((metric_first & queued & (queued_half == new_half))
                     | (metric_last & queued));
  assign advance  = ~hold & ~blocked;
  assign step     = advance & metric_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_valid <= 1'b0;
      metric_first <= 1'b0;
      metric_last  <= 1'b0;
    end else if (clear) begin
      metric_valid <= 1'b0;
      metric_first <= 1'b0;
      metric_last  <= 1'b0;
    end else if (advance) begin
      metric_valid <= sample_valid;
      metric_first <= sample_first;
      metric_last  <= sample_last;
    end
  end

  // ACS
  logic [NSTATES-1:0] decision;
  logic               best_valid;
  logic [K-1:0]       best_state;

  brx_det_acs #(.NSTATES(NSTATES)) u_acs (
    .clk(clk), .rst_n(rst_n), .clear(clear),
    .bm_load(advance), .sample(sample),
    .step(step), .first(metric_first), .last(metric_last),
    .decision(decision), .best_valid(best_valid), .best_state(best_state));

  // SURVIVOR WRITES
  // Halves alternate by burst, and each new use of a half reverses its
  // address order, so a traceback always reads ahead of the writes of the
  // burst after next.
  assign step_half       = metric_first ? new_half : acs_half;
  assign step_descending = metric_first ? ~half_descending[new_half] : burst_descending;
  assign step_index      = metric_first ? 8'd0 : write_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_burst         <= 1'b0;
      acs_half         <= 1'b1;
      half_descending  <= 2'b11;
      burst_descending <= 1'b0;
      write_index      <= '0;
      surv_wreq        <= 1'b0;
      surv_waddr       <= '0;
    end else if (clear) begin
      in_burst         <= 1'b0;
      acs_half         <= 1'b1;
      half_descending  <= 2'b11;
      burst_descending <= 1'b0;
      write_index      <= '0;
      surv_wreq        <= 1'b0;
      surv_waddr       <= '0;
    end else begin
      surv_wreq <= step;
      if (step) begin
        surv_waddr  <= {step_half, step_descending ? ~step_index : step_index};
        write_index <= step_index + 8'd1;
        in_burst    <= ~metric_last;
      end
      if (step && metric_first) begin
        acs_half                  <= new_half;
        half_descending[new_half] <= step_descending;
        burst_descending          <= step_descending;
      end
    end
  end

  assign surv_wdata = 16'(decision);

  // ACS HEADER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      acs_header_valid <= 1'b0;
    else if (clear)
      acs_header_valid <= 1'b0;
    else if (burst_done)
      acs_header_valid <= 1'b1;
    else if (step && metric_last)
      acs_header_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (burst_done) begin
      acs_header <= read_header;
      acs_stale  <= burst_stale;
    end
  end

  // TRACEBACK QUEUE
  assign trace_start = queued & queued_best_valid & trace_free & ~hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued            <= 1'b0;
      queued_best_valid <= 1'b0;
    end else if (clear) begin
      queued            <= 1'b0;
      queued_best_valid <= 1'b0;
    end else if (step && metric_last) begin
      queued            <= 1'b1;
      queued_best_valid <= 1'b0;
    end else if (trace_start) begin
      queued            <= 1'b0;
      queued_best_valid <= 1'b0;
    end else if (best_valid) begin
      queued_best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (step && metric_last) begin
      queued_header     <= acs_header;
      queued_stale      <= acs_stale;
      queued_half       <= acs_half;
      queued_descending <= burst_descending;
    end
  end

  always_ff @(posedge clk) begin
    if (best_valid)
      queued_best <= best_state;
  end

  // TRACEBACK AND REPORT
  brx_det_trace #(.NSTATES(NSTATES)) u_trace (
    .clk(clk), .rst_n(rst_n), .clear(clear), .hold(hold), .scan_en(scan_en),
    .start(trace_start), .best_state(queued_best), .half(queued_half),
    .descending(queued_descending), .header(queued_header), .stale(queued_stale),
    .free(trace_free),
    .surv_rreq(surv_rreq), .surv_raddr(surv_raddr), .surv_rdata(surv_rdata),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data), .out_last(out_last),
    .busy(trace_busy));

  // STATUS
  // A waiting descriptor adds to detect_cycles only while a burst is inside
  // the trellis, so the fill of an idle pipeline is not counted.
  logic counted;

  assign counted = step | (desc_valid & ~desc_ready & (in_burst | metric_valid));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_cycles     <= '0;
      burst_stale_count <= '0;
    end else begin
      if (counted && detect_cycles != 24'hFFFFFF)
        detect_cycles <= detect_cycles + 24'd1;
      if (stale_event && burst_stale_count != 16'hFFFF)
        burst_stale_count <= burst_stale_count + 16'd1;
    end
  end

  assign busy = fetch_busy | metric_valid | in_burst | acs_header_valid | queued
              | trace_busy | surv_wreq;

endmodule
