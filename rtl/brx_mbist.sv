// March C- test of the eight SRAMs through their BIST ports.
module brx_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_start,       // one cycle: bist_start rose at the previous clk edge
  output logic        bist_done,
  output logic [7:0]  bist_fail,
  input  logic [3:0]  cfg_bist_inject,
  input  logic        report_open,
  output logic        busy,
  output logic        pipe_hold,
  output logic        pipe_clear,
  output logic        session,
  output logic        bist_en,
  output logic [7:0]  bist_req,
  output logic [7:0]  bist_we,
  output logic [8:0]  bist_addr,
  output logic        bist_rreq,
  output logic [8:0]  bist_raddr,
  output logic [15:0] bist_pattern,
  input  logic [31:0] rdata_pdl,
  input  logic [31:0] rdata_fbuf,
  input  logic [63:0] rdata_hist,
  input  logic [63:0] rdata_st,
  input  logic [63:0] rdata_slot0,
  input  logic [63:0] rdata_slot1,
  input  logic [63:0] rdata_slot2,
  input  logic [15:0] rdata_surv
);

  typedef enum logic [3:0] {
    IDLE,
    DRAIN,
    ARM,
    ENTER,
    RUN,
    FLUSH,
    LEAVE1,
    LEAVE2,
    CLEAR
  } state_t;

  // SEQUENCER
  state_t     state;
  logic       start;
  logic [7:0] inject_mask;

  // MARCH POSITION
  logic       checkerboard;         // second background
  logic [2:0] element;              // M0 to M5
  logic [8:0] index;                // address step within the element
  logic       second;               // write half of a read-write pair
  logic       paired;
  logic       descending;
  logic       is_write;
  logic       value;
  logic       step_done;
  logic       element_done;
  logic       march_done;
  logic [8:0] address;
  logic       low256;
  logic       low64;
  logic       even_bit;
  logic [1:0] data_bits;            // {odd, even}
  logic       run;

  // COMPARE PIPELINE
  logic       read_d1;
  logic       read_d2;
  logic       low256_d1;
  logic       low256_d2;
  logic       low64_d1;
  logic       low64_d2;
  logic [1:0] expect_d1;
  logic [1:0] expect_d2;
  logic [7:0] checked;
  logic [7:0] mismatch;

  // START
  assign start = bist_start & (state == IDLE);
  assign busy  = (state != IDLE);

  // MARCH DECODE
  assign run          = (state == RUN);
  assign paired       = (element != 3'd0) & (element != 3'd5);
  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign is_write     = (element == 3'd0) | second;
  assign value        = is_write ? (element == 3'd1) | (element == 3'd3)
                                 : (element == 3'd2) | (element == 3'd4);
  assign step_done    = ~paired | second;
  assign element_done = step_done & (&index);
  assign march_done   = element_done & (element == 3'd5) & checkerboard;

  assign address  = index ^ {9{descending}};
  assign low256   = ~address[8];
  assign low64    = ~(|address[8:6]);
  assign even_bit = value ^ (checkerboard & address[0]);
  assign data_bits = {even_bit ^ checkerboard, even_bit};

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start)
            state <= DRAIN;
        end
        DRAIN: begin
          if (!report_open)
            state <= ARM;
        end
        RUN: begin
          if (march_done)
            state <= FLUSH;
        end
        ARM:     state <= ENTER;
        ENTER:   state <= RUN;
        FLUSH:   state <= LEAVE1;
        LEAVE1:  state <= LEAVE2;
        LEAVE2:  state <= CLEAR;
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checkerboard <= 1'b0;
      element <= 3'd0;
      index   <= 9'd0;
      second  <= 1'b0;
    end else if (run) begin
      second <= paired & ~second;
      if (step_done)
        index <= index + 9'd1;
      if (element_done)
        element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
      if (element_done & (element == 3'd5))
        checkerboard <= ~checkerboard;
    end
  end

  // CONTROL OUTPUTS
  // bist_en selects the macros' clock and port inputs, so it comes straight
  // from a flop and never from a state decode.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      session     <= 1'b0;
      bist_en     <= 1'b0;
      pipe_clear  <= 1'b0;
      bist_done   <= 1'b0;
      inject_mask <= 8'd0;
    end else begin
      if (start) begin
        session     <= 1'b1;
        bist_done   <= 1'b0;
        inject_mask <= {7'd0, cfg_bist_inject[3]} << cfg_bist_inject[2:0];
      end
      if (state == ARM)
        bist_en <= 1'b1;
      if (state == FLUSH)
        bist_en <= 1'b0;
      pipe_clear <= (state == LEAVE2);
      if (state == CLEAR) begin
        session   <= 1'b0;
        bist_done <= 1'b1;
      end
    end
  end

  assign pipe_hold = session;

  // BIST PORTS
  assign bist_addr  = address;
  assign bist_raddr = address;
  assign bist_we    = {8{is_write}};
  assign bist_rreq  = run & ~is_write;
  assign bist_req   = {run, run, run, run, run & low64, run, run & low256, run};

  // Injection inverts the write data of one macro while the compare keeps
  // the true value.
  always_comb begin
    for (int k = 0; k < 8; k++)
      bist_pattern[2*k +: 2] = data_bits ^ {2{inject_mask[k]}};
  end

  // COMPARE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
    end else begin
      read_d1 <= run & ~is_write;
      read_d2 <= read_d1;
    end
  end

  always_ff @(posedge clk) begin
    low256_d1 <= low256;
    low64_d1  <= low64;
    expect_d1 <= data_bits;
    low256_d2 <= low256_d1;
    low64_d2  <= low64_d1;
    expect_d2 <= expect_d1;
  end

  assign checked = {8{read_d2}} & {4'b1111, low64_d2, 1'b1, low256_d2, 1'b1};

  assign mismatch[0] = pattern_miss({32'd0, rdata_pdl}, expect_d2, 32);
  assign mismatch[1] = pattern_miss({32'd0, rdata_fbuf}, expect_d2, 32);
  assign mismatch[2] = pattern_miss(rdata_hist, expect_d2, 64);
  assign mismatch[3] = pattern_miss(rdata_st, expect_d2, 64);
  assign mismatch[4] = pattern_miss(rdata_slot0, expect_d2, 64);
  assign mismatch[5] = pattern_miss(rdata_slot1, expect_d2, 64);
  assign mismatch[6] = pattern_miss(rdata_slot2, expect_d2, 64);
  assign mismatch[7] = pattern_miss({48'd0, rdata_surv}, expect_d2, 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_fail <= 8'd0;
    else if (start)
      bist_fail <= 8'd0;
    else
      bist_fail <= bist_fail | (checked & mismatch);
  end

  // Even bits against one expected bit and odd bits against the other, as
  // and/nor trees rather than one xor per bit.
  function automatic logic pattern_miss(input logic [63:0] word,
                                        input logic [1:0]  expect_bits,
                                        input int          width);
    logic even_ones;
    logic even_zeros;
    logic odd_ones;
    logic odd_zeros;
    logic even_ok;
    logic odd_ok;
    even_ones  = 1'b1;
    even_zeros = 1'b1;
    odd_ones   = 1'b1;
    odd_zeros  = 1'b1;
    for (int i = 0; i < width; i += 2) begin
      even_ones  = even_ones & word[i];
      even_zeros = even_zeros & ~word[i];
      odd_ones   = odd_ones & word[i + 1];
      odd_zeros  = odd_zeros & ~word[i + 1];
    end
    even_ok = expect_bits[0] ? even_ones : even_zeros;
    odd_ok  = expect_bits[1] ? odd_ones : odd_zeros;
    return ~(even_ok & odd_ok);
  endfunction

endmodule
