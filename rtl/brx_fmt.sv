// Report formatter: store-and-forward report FIFO and the report port.
module brx_fmt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        hold,
  input  logic        scan_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_last,
  output logic [31:0] rpt_data,
  output logic        rpt_valid,
  output logic        rpt_last,
  input  logic        rpt_ready,
  output logic        report_open,
  output logic [15:0] report_count,
  output logic        busy
);

  localparam int DEPTH = 9;

  // REPORT FIFO
  logic [32:0] fifo_word [DEPTH];   // {last, data}
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [3:0]  fill;
  logic [3:0]  complete;            // reports with their last word in the FIFO
  logic        mid_report;          // first word sent, last word not yet
  logic [32:0] head;
  logic        push;
  logic        pop;
  logic        push_last;
  logic        pop_last;

  // PORT STAGE
  logic [31:0] skid_data;
  logic        skid_last;
  logic        skid_valid;
  logic        port_free;
  logic        port_load;
  logic        accept_last;

  // A report leaves only once its last word is in the FIFO, so an open
  // report never waits for the detector.
  assign head     = fifo_word[read_ptr];
  assign pop      = ~skid_valid & (mid_report | ((complete != 4'd0) & ~hold));
  assign pop_last = pop & head[32];

  // A full FIFO still takes a word in a cycle that pops one. pop depends on
  // registered state and hold only, never on rpt_ready.
  assign in_ready  = (fill != 4'(DEPTH)) | pop;
  assign push      = in_valid & in_ready;
  assign push_last = push & in_last;

  // FIFO STORAGE
  for (genvar index = 0; index < DEPTH; index++) begin : g_word
    logic        write_word;
    logic        word_clk;
    logic [32:0] stored_word;

    assign write_word = push & (write_ptr == index[3:0]);

    brx_clock_gate u_cg_word (
      .clk(clk), .enable(write_word), .test_enable(scan_en), .gated_clk(word_clk));

    always_ff @(posedge word_clk)
      stored_word <= {in_last, in_data};

    assign fifo_word[index] = stored_word;
  end

  // FIFO POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr  <= 4'd0;
      read_ptr   <= 4'd0;
      fill       <= 4'd0;
      complete   <= 4'd0;
      mid_report <= 1'b0;
    end else if (clear) begin
      write_ptr  <= 4'd0;
      read_ptr   <= 4'd0;
      fill       <= 4'd0;
      complete   <= 4'd0;
      mid_report <= 1'b0;
    end else begin
      if (push)
        write_ptr <= (write_ptr == 4'(DEPTH - 1)) ? 4'd0 : write_ptr + 4'd1;
      if (pop)
        read_ptr <= (read_ptr == 4'(DEPTH - 1)) ? 4'd0 : read_ptr + 4'd1;
      fill     <= fill + {3'd0, push} - {3'd0, pop};
      complete <= complete + {3'd0, push_last} - {3'd0, pop_last};
      if (pop)
        mid_report <= ~head[32];
    end
  end

  // PORT STAGE
  // rpt_ready reaches only these load enables and the report counter.
  assign port_free = ~rpt_valid | rpt_ready;
  assign port_load = port_free & (skid_valid | pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (clear) begin
      rpt_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (port_free) begin
      rpt_valid  <= skid_valid | pop;
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_data <= 32'd0;
      rpt_last <= 1'b0;
    end else if (port_load) begin
      rpt_data <= skid_valid ? skid_data : head[31:0];
      rpt_last <= skid_valid ? skid_last : head[32];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      skid_data <= head[31:0];
      skid_last <= head[32];
    end
  end

  // REPORT COUNTER
  // An accepted last word sets count_pending, and the increment of
  // count_total follows one cycle later, so rpt_ready reaches one flop
  // through one AND and never the carry of the increment. report_count,
  // the sum of the two, is the count of every report accepted before this
  // cycle, as a single counter would hold it, and stops at 16'hFFFF.
  // count_total loads only behind count_pending, so it has its own gate.
  logic [15:0] count_total;
  logic        count_pending;
  logic        count_clk;

  assign accept_last  = rpt_valid & rpt_ready & rpt_last;
  assign report_count = count_total + 16'(count_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      count_pending <= 1'b0;
    else
      count_pending <= accept_last & (report_count != 16'hFFFF);
  end

  brx_clock_gate u_cg_count (
    .clk(clk), .enable(count_pending), .test_enable(scan_en), .gated_clk(count_clk));

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n)
      count_total <= 16'd0;
    else
      count_total <= count_total + 16'd1;
  end

  // STATUS
  assign report_open = rpt_valid | mid_report;
  assign busy        = rpt_valid | (fill != 4'd0);

endmodule
