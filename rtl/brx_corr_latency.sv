// Stamping-latency monitor: cycles from an instant's input sample to its release.
module brx_corr_latency (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        hold,
  input  logic        scan_en,
  input  logic        start,          // accept that made the input count T(j)
  input  logic        stop,           // release of a monitored instant
  output logic [15:0] latency_max,
  output logic [15:0] latency_min
);

  localparam int DEPTH = 20;

  logic [15:0] cycle_count;
  logic [15:0] start_cycle [DEPTH];
  logic [4:0]  write_ptr;
  logic [4:0]  read_ptr;
  logic        reading_valid;
  logic [15:0] reading;
  logic        run;

  assign run = ~hold;

  // CYCLE COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cycle_count <= '0;
    else if (run)
      cycle_count <= cycle_count + 16'd1;
  end

  // START CYCLES
  for (genvar index = 0; index < DEPTH; index++) begin : g_start
    logic        write_start;
    logic        start_clk;
    logic [15:0] stored_start;

    assign write_start = run & start & (write_ptr == index[4:0]);

    brx_clock_gate u_cg_start (
      .clk(clk), .enable(write_start), .test_enable(scan_en), .gated_clk(start_clk));

    always_ff @(posedge start_clk)
      stored_start <= cycle_count;

    assign start_cycle[index] = stored_start;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else if (clear) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else if (run) begin
      if (start)
        write_ptr <= (write_ptr == 5'(DEPTH - 1)) ? 5'd0 : write_ptr + 5'd1;
      if (stop)
        read_ptr <= (read_ptr == 5'(DEPTH - 1)) ? 5'd0 : read_ptr + 5'd1;
    end
  end

  // READING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reading_valid <= 1'b0;
    else if (clear)
      reading_valid <= 1'b0;
    else if (run)
      reading_valid <= stop;
  end

  logic load_reading;
  logic reading_clk;

  assign load_reading = run & stop;

  brx_clock_gate u_cg_reading (
    .clk(clk), .enable(load_reading), .test_enable(scan_en), .gated_clk(reading_clk));

  always_ff @(posedge reading_clk)
    reading <= cycle_count - start_cycle[read_ptr];

  // EXTREMES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_max <= 16'h0000;
      latency_min <= 16'hFFFF;
    end else if (run && reading_valid) begin
      if (reading > latency_max)
        latency_max <= reading;
      if (reading < latency_min)
        latency_min <= reading;
    end
  end

endmodule
