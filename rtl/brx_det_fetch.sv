// Slot-buffer reader, sample prefetch buffer and sample register of the detector.
module brx_det_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        hold,

  // DESCRIPTOR
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [5:0]  desc_chan,
  input  logic [8:0]  desc_start,

  // SLOT-BUFFER READS
  output logic        det_rd_req,
  output logic [5:0]  det_rd_chan,
  output logic [4:0]  det_rd_word,
  input  logic        det_rd_gnt,
  input  logic        det_rd_valid,
  input  logic [63:0] det_rd_data,
  input  logic [8:0]  ring_wptr,

  // SAMPLE STREAM
  input  logic        advance,
  output logic        sample_valid,
  output logic [3:0]  sample,
  output logic        sample_first,
  output logic        sample_last,

  // BURST STATUS
  output logic        burst_done,       // last word of the burst received
  output logic        burst_stale,      // with burst_done
  output logic        stale_event,
  output logic        busy
);

  // Five words cover the worst refill: a 16-cycle grant wait and 4 cycles of
  // read latency while the buffer holds one full word and two one-sample
  // words at a burst boundary.
  localparam int DEPTH = 5;

  // BURST BEING READ
  logic       burst_valid;
  logic [8:0] burst_start;
  logic       stale;
  logic [4:0] next_word;
  logic [4:0] words_to_request;
  logic [4:0] words_to_receive;
  logic       take;
  logic       last_receive;

  assign desc_ready   = ~burst_valid & ~hold;
  assign take         = desc_valid & desc_ready;
  assign last_receive = det_rd_valid & (words_to_receive == 5'd1);

  // PREFETCH BUFFER
  logic [63:0] slot [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  filled;
  logic [2:0]  reserved;
  logic        pop;
  logic        raise;

  // A new request rises in the cycle in which the last one is granted, so
  // words can arrive in consecutive cycles.
  assign raise = burst_valid & (words_to_request != 5'd0) & (~det_rd_req | det_rd_gnt) & ~hold
               & (reserved != 3'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_valid      <= 1'b0;
      burst_start      <= '0;
      next_word        <= '0;
      words_to_request <= '0;
      words_to_receive <= '0;
      det_rd_req       <= 1'b0;
      det_rd_chan      <= '0;
      det_rd_word      <= '0;
    end else if (clear) begin
      burst_valid      <= 1'b0;
      burst_start      <= '0;
      next_word        <= '0;
      words_to_request <= '0;
      words_to_receive <= '0;
      det_rd_req       <= 1'b0;
      det_rd_chan      <= '0;
      det_rd_word      <= '0;
    end else begin
      if (take) begin
        burst_valid      <= 1'b1;
        burst_start      <= desc_start;
        next_word        <= desc_start[8:4];
        words_to_request <= (desc_start[3:0] == 4'd0) ? 5'd16 : 5'd17;
        words_to_receive <= (desc_start[3:0] == 4'd0) ? 5'd16 : 5'd17;
        det_rd_chan      <= desc_chan;
      end

      if (raise) begin
        det_rd_req       <= 1'b1;
        det_rd_word      <= next_word;
        next_word        <= (next_word == 5'd23) ? 5'd0 : next_word + 5'd1;
        words_to_request <= words_to_request - 5'd1;
      end else if (det_rd_gnt) begin
        det_rd_req       <= 1'b0;
      end

      if (det_rd_valid)
        words_to_receive <= words_to_receive - 5'd1;

      if (last_receive)
        burst_valid      <= 1'b0;
    end
  end

  // INTACTNESS
  // The start entry's age is (ring_wptr - start) mod 384. It is checked in
  // every cycle until the last word arrives, so a long stall cannot let the
  // age wrap past the limit unseen.
  logic signed [9:0] age_difference;
  logic              too_old;

  assign age_difference = signed'({1'b0, ring_wptr}) - signed'({1'b0, burst_start});
  assign too_old        = (age_difference >= 10'sd368)
                        | ((age_difference < 10'sd0) & (age_difference >= -10'sd16));
  assign stale_event    = burst_valid & ~stale & too_old;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stale <= 1'b0;
    else if (clear)
      stale <= 1'b0;
    else if (take)
      stale <= 1'b0;
    else if (stale_event)
      stale <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_done  <= 1'b0;
      burst_stale <= 1'b0;
    end else if (clear) begin
      burst_done  <= 1'b0;
      burst_stale <= 1'b0;
    end else begin
      burst_done  <= last_receive;
      burst_stale <= stale | too_old;
    end
  end

  // BUFFER POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      filled        <= '0;
      reserved      <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      filled        <= '0;
      reserved      <= '0;
    end else begin
      if (det_rd_valid)
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      if (pop)
        read_pointer  <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      filled   <= filled + 3'(det_rd_valid) - 3'(pop);
      reserved <= reserved + 3'(raise) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (det_rd_valid)
      slot[write_pointer] <= det_rd_data;
  end

  // SAMPLE REGISTER
  logic       in_burst;
  logic [3:0] nibble;
  logic [7:0] step;
  logic [3:0] nibble_now;
  logic [7:0] step_now;
  logic       consume;
  logic [63:0] head;

  // The first step of a burst that directly follows the last step of
  // another takes the prefetched words as they come. A burst that starts an
  // idle detector waits for two words, so that neither a first word of one
  // sample nor a grant wait for the next word can starve it.
  logic       follows;
  logic       enough;

  assign follows    = sample_valid & sample_last;
  assign enough     = (in_burst | follows) ? (filled != 3'd0) : (filled >= 3'd2);
  assign head       = slot[read_pointer];
  assign consume    = advance & enough;
  assign nibble_now = in_burst ? nibble : burst_start[3:0];
  assign step_now   = in_burst ? step : 8'd0;
  assign pop        = consume & ((nibble_now == 4'd15) | (step_now == 8'd255));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_burst     <= 1'b0;
      nibble       <= '0;
      step         <= '0;
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last  <= 1'b0;
    end else if (clear) begin
      in_burst     <= 1'b0;
      nibble       <= '0;
      step         <= '0;
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last  <= 1'b0;
    end else if (advance) begin
      sample_valid <= consume;
      if (consume) begin
        in_burst     <= (step_now != 8'd255);
        nibble       <= nibble_now + 4'd1;
        step         <= step_now + 8'd1;
        sample_first <= ~in_burst;
        sample_last  <= (step_now == 8'd255);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume)
      sample <= head[4 * nibble_now +: 4];
  end

  assign busy = burst_valid | (filled != 3'd0) | sample_valid;

endmodule
