// Survivor traceback, bit buffer and report words of the detector.
module brx_det_trace #(
  parameter int NSTATES = 8,
  localparam int K      = $clog2(NSTATES)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         hold,
  input  logic         scan_en,

  // BURST TO TRACE
  input  logic         start,
  input  logic [K-1:0] best_state,
  input  logic         half,
  input  logic         descending,
  input  logic [31:0]  header,
  input  logic         stale,
  output logic         free,

  // SURVIVOR READS
  output logic         surv_rreq,
  output logic [8:0]   surv_raddr,
  input  logic [15:0]  surv_rdata,

  // REPORT WORDS
  output logic         out_valid,
  input  logic         out_ready,
  output logic [31:0]  out_data,
  output logic         out_last,
  output logic         busy
);

  // READ ISSUE
  // A burst issues 256 reads on consecutive edges, the next burst may start
  // on the edge after its last read, so the traceback keeps pace with the ACS.
  logic         issuing;
  logic         read_half;
  logic         read_descending;
  logic [7:0]   next_step;
  logic         issue_first;
  logic         issue_last;
  logic [K-1:0] issue_best;
  logic [31:0]  issue_header;
  logic         issue_stale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing     <= 1'b0;
      next_step   <= '0;
      surv_rreq   <= 1'b0;
      surv_raddr  <= '0;
      issue_first <= 1'b0;
      issue_last  <= 1'b0;
    end else if (clear) begin
      issuing     <= 1'b0;
      next_step   <= '0;
      surv_rreq   <= 1'b0;
      surv_raddr  <= '0;
      issue_first <= 1'b0;
      issue_last  <= 1'b0;
    end else if (start) begin
      issuing     <= 1'b1;
      next_step   <= 8'd254;
      surv_rreq   <= 1'b1;
      surv_raddr  <= {half, descending ? 8'd0 : 8'd255};
      issue_first <= 1'b1;
      issue_last  <= 1'b0;
    end else if (issuing && !hold) begin
      issuing     <= (next_step != 8'd0);
      next_step   <= next_step - 8'd1;
      surv_rreq   <= 1'b1;
      surv_raddr  <= {read_half, read_descending ? ~next_step : next_step};
      issue_first <= 1'b0;
      issue_last  <= (next_step == 8'd0);
    end else begin
      surv_rreq   <= 1'b0;
      issue_first <= 1'b0;
      issue_last  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_half       <= half;
      read_descending <= descending;
      issue_best      <= best_state;
      issue_header    <= header;
      issue_stale     <= stale;
    end
  end

  // TRACEBACK
  // Read data arrives two cycles after the request. Each word moves the state
  // back one step, and the state's newest bit is the bit hypothesized at that
  // step. The last word also yields bits 1 and 0 from the start state.
  logic               requested;
  logic               requested_first;
  logic               requested_last;
  logic               arrived;
  logic               arrived_first;
  logic               arrived_last;
  logic [K-1:0]       state;
  logic [K-1:0]       state_now;
  logic [K-1:0]       state_back;
  logic [NSTATES-1:0] decisions;
  logic [255:0]       bits;
  logic [255:0]       bits_last;
  logic               tracing;
  logic [31:0]        trace_header;
  logic               trace_stale;

  assign decisions  = surv_rdata[NSTATES-1:0];
  assign state_now  = arrived_first ? issue_best : state;
  assign state_back = {decisions[state_now], state_now[K-1:1]};
  assign bits_last  = {state_back[1], state_back[0], state_now[0], bits[255:3]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requested       <= 1'b0;
      requested_first <= 1'b0;
      requested_last  <= 1'b0;
      arrived         <= 1'b0;
      arrived_first   <= 1'b0;
      arrived_last    <= 1'b0;
    end else if (clear) begin
      requested       <= 1'b0;
      requested_first <= 1'b0;
      requested_last  <= 1'b0;
      arrived         <= 1'b0;
      arrived_first   <= 1'b0;
      arrived_last    <= 1'b0;
    end else begin
      requested       <= surv_rreq;
      requested_first <= issue_first;
      requested_last  <= issue_last;
      arrived         <= requested;
      arrived_first   <= requested_first;
      arrived_last    <= requested_last;
    end
  end

  logic bits_clk;

  always_ff @(posedge clk) begin
    if (arrived)
      state <= state_back;
  end

  brx_clock_gate u_cg_bits (
    .clk(clk), .enable(arrived), .test_enable(scan_en), .gated_clk(bits_clk));

  always_ff @(posedge bits_clk)
    bits <= arrived_last ? bits_last : {state_now[0], bits[255:1]};

  // The header moves to the data side after the last read is issued, before
  // the next burst's start can replace it.
  always_ff @(posedge clk) begin
    if (issue_last) begin
      trace_header <= issue_header;
      trace_stale  <= issue_stale;
    end
  end

  assign tracing = surv_rreq | requested | arrived;

  // REPORT REGISTER
  // A traced burst goes to the report register when its last word arrives,
  // or waits in the bit buffer while the register is full. A stale burst is
  // traced like any other and then dropped.
  logic         complete;
  logic         waiting;
  logic         load_direct;
  logic         load_waiting;
  logic [287:0] report;
  logic [3:0]   word_index;

  assign complete     = arrived & arrived_last & ~trace_stale;
  assign load_direct  = complete & ~out_valid;
  assign load_waiting = waiting & ~out_valid;
  assign out_data     = report[287:256];

  // A new burst may start while the previous one is still tracing only if
  // the report register is empty, so the previous one cannot be left waiting.
  assign free = ~issuing & ~waiting & (~tracing | ~out_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      waiting <= 1'b0;
    else if (clear)
      waiting <= 1'b0;
    else if (complete && out_valid)
      waiting <= 1'b1;
    else if (load_waiting)
      waiting <= 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_last   <= 1'b0;
      word_index <= '0;
    end else if (clear) begin
      out_valid  <= 1'b0;
      out_last   <= 1'b0;
      word_index <= '0;
    end else if (load_direct || load_waiting) begin
      out_valid  <= 1'b1;
      out_last   <= 1'b0;
      word_index <= '0;
    end else if (out_valid && out_ready) begin
      out_valid  <= ~out_last;
      out_last   <= (word_index == 4'd7);
      word_index <= word_index + 4'd1;
    end
  end

  // The enable takes out_ready from the formatter, which decodes it from
  // the formatter's own registers and hold, never from rpt_ready.
  logic load_report;
  logic report_clk;

  assign load_report = load_direct | load_waiting | (out_valid & out_ready);

  brx_clock_gate u_cg_report (
    .clk(clk), .enable(load_report), .test_enable(scan_en), .gated_clk(report_clk));

  always_ff @(posedge report_clk) begin
    if (load_direct)
      report <= {trace_header, bits_last};
    else if (load_waiting)
      report <= {trace_header, bits};
    else
      report <= {report[255:0], 32'd0};
  end

  assign busy = issuing | tracing | waiting | out_valid;

endmodule
