// Synchronization correlator, slot-buffer writer and burst descriptor queue.
module brx_corr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        hold,
  input  logic        scan_en,
  input  logic        in_accept,
  input  logic        in_slot,
  input  logic        fe_valid,
  input  logic [5:0]  fe_chan,
  input  logic [6:0]  fe_inst,
  input  logic [7:0]  fe_freq,
  input  logic [7:0]  cfg_sync_threshold,
  input  logic [63:0] cfg_chan_mask,
  output logic        hist_req,
  output logic        hist_we,
  output logic [8:0]  hist_addr,
  output logic [63:0] hist_wdata,
  output logic [63:0] hist_wmask,
  input  logic [63:0] hist_rdata,
  output logic        st_req,
  output logic        st_we,
  output logic [5:0]  st_addr,
  output logic [63:0] st_wdata,
  input  logic [63:0] st_rdata,
  output logic [2:0]  slot_req,
  output logic [2:0]  slot_we,
  output logic [8:0]  slot_addr [3],
  output logic [63:0] slot_wdata [3],
  output logic [63:0] slot_wmask [3],
  input  logic [63:0] slot_rdata [3],
  input  logic        det_rd_req,
  input  logic [5:0]  det_rd_chan,
  input  logic [4:0]  det_rd_word,
  output logic        det_rd_gnt,
  output logic        det_rd_valid,
  output logic [63:0] det_rd_data,
  output logic [8:0]  ring_wptr,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [5:0]  desc_chan,
  output logic [8:0]  desc_start,
  output logic [14:0] desc_stamp,
  output logic [5:0]  desc_foff,
  output logic [4:0]  desc_quality,
  output logic [15:0] queue_drop_count,
  output logic [15:0] queue_stale_count,
  output logic [15:0] latency_max,
  output logic [15:0] latency_min
);

  // CONTROL
  // Hold gates every memory request and freezes all state. Reads already in
  // flight still land in the wrappers, so a clear must follow a hold.
  logic run;

  assign run = ~hold;

  // SWEEP
  logic       sweeping;
  logic [8:0] sweep_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping   <= 1'b1;
      sweep_addr <= '0;
    end else if (clear) begin
      sweeping   <= 1'b1;
      sweep_addr <= '0;
    end else if (run && sweeping) begin
      sweep_addr <= sweep_addr + 9'd1;
      if (sweep_addr == 9'd511)
        sweeping <= 1'b0;
    end
  end

  // INPUT COUNT AND MARKERS
  logic        accept;
  logic [15:0] since_last;     // accepts since the latest marker
  logic [15:0] since_prev;     // accepts since the marker before it
  logic [7:0]  due_left;       // accepts until the next instant is due
  logic [2:0]  due_phase;      // that instant mod 6
  logic        due_hit;
  logic        due;
  logic [4:0]  start_left;     // accepts until the next input count T(j)
  logic [2:0]  start_phase;
  logic        start_hit;

  assign accept    = in_accept & run;
  assign due_hit   = accept & (due_left == 8'd1);
  assign start_hit = accept & (start_left == 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_last  <= '0;
      since_prev  <= '0;
      due_left    <= 8'd160;
      due_phase   <= 3'd0;
      start_left  <= 5'd5;
      start_phase <= 3'd5;
    end else if (clear) begin
      since_last  <= '0;
      since_prev  <= '0;
      due_left    <= 8'd160;
      due_phase   <= 3'd0;
      start_left  <= 5'd5;
      start_phase <= 3'd5;
    end else if (accept) begin
      if (in_slot) begin
        since_last <= '0;
        since_prev <= since_last + 16'd1;
      end else begin
        since_last <= since_last + 16'd1;
        since_prev <= since_prev + 16'd1;
      end

      if (due_hit) begin
        due_left  <= (due_phase == 3'd0) ? 8'd20 : 8'd21;
        due_phase <= (due_phase == 3'd5) ? 3'd0 : due_phase + 3'd1;
      end else begin
        due_left <= due_left - 8'd1;
      end

      if (start_hit) begin
        start_left  <= (start_phase == 3'd0) ? 5'd20 : 5'd21;
        start_phase <= (start_phase == 3'd5) ? 3'd0 : start_phase + 3'd1;
      end else begin
        start_left <= start_left - 5'd1;
      end
    end
  end

  // RELEASE
  logic        busy;
  logic        release_now;
  logic        release_done;
  logic [3:0]  unmonitored;    // instants left before T(j) >= 1
  logic [6:0]  next_jm;
  logic [8:0]  next_g;
  logic [6:0]  inst_jm;
  logic [7:0]  inst_threshold;
  logic [63:0] inst_mask;
  logic [15:0] inst_distance;
  logic        inst_window;
  logic [8:0]  inst_start;
  logic [15:0] distance_last;
  logic [15:0] distance_prev;
  logic        last_chan_done;

  assign release_now   = due & ~busy & ~sweeping & run;
  assign distance_last = since_last - 16'd384;
  assign distance_prev = since_prev - 16'd384;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due          <= 1'b0;
      busy         <= 1'b0;
      release_done <= 1'b0;
      unmonitored  <= 4'd11;
      next_jm      <= '0;
      next_g       <= '0;
      inst_jm      <= '0;
      ring_wptr    <= '0;
    end else if (clear) begin
      due          <= 1'b0;
      busy         <= 1'b0;
      release_done <= 1'b0;
      unmonitored  <= 4'd11;
      next_jm      <= '0;
      next_g       <= '0;
      inst_jm      <= '0;
      ring_wptr    <= '0;
    end else if (run) begin
      if (due_hit)
        due <= 1'b1;
      else if (release_now)
        due <= 1'b0;

      if (release_now)
        busy <= 1'b1;
      else if (last_chan_done)
        busy <= 1'b0;

      release_done <= release_now;

      if (release_now) begin
        inst_jm   <= next_jm;
        ring_wptr <= next_g;
        next_jm   <= next_jm + 7'd1;
        if (next_jm[1:0] == 2'd3)
          next_g <= (next_g == 9'd383) ? 9'd0 : next_g + 9'd1;
        if (unmonitored != 4'd0)
          unmonitored <= unmonitored - 4'd1;
      end
    end
  end

  // Configuration and slot position are latched once per instant.
  always_ff @(posedge clk) begin
    if (run && release_now) begin
      inst_threshold <= cfg_sync_threshold;
      inst_mask      <= cfg_chan_mask;
      inst_distance  <= distance_last[15] ? distance_prev : distance_last;
    end
  end

  always_ff @(posedge clk) begin
    if (run && release_done) begin
      inst_window <= (inst_distance >= 16'd3000) & (inst_distance <= 16'd5354);
      inst_start  <= (ring_wptr >= 9'd39) ? ring_wptr - 9'd39 : ring_wptr + 9'd345;
    end
  end

  // LATENCY MONITOR
  brx_corr_latency u_latency (
    .clk(clk), .rst_n(rst_n), .clear(clear), .hold(hold), .scan_en(scan_en),
    .start(start_hit), .stop(release_now & (unmonitored == 4'd0)),
    .latency_max(latency_max), .latency_min(latency_min));

  // FRONT-END SAMPLES
  logic        fe_pending;
  logic [5:0]  fe_q_chan;
  logic [6:0]  fe_q_inst;
  logic [3:0]  fe_q_sample;
  logic [8:0]  fe_rounded;
  logic [3:0]  fe_sample;

  assign fe_rounded = {fe_freq[7], fe_freq} + 9'd8;
  assign fe_sample  = (fe_rounded[8:4] == 5'sd8) ? 4'sd7 : fe_rounded[7:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fe_pending <= 1'b0;
    else if (clear)
      fe_pending <= 1'b0;
    else if (run)
      fe_pending <= fe_valid & ~sweeping;
  end

  always_ff @(posedge clk) begin
    if (run) begin
      fe_q_chan   <= fe_chan;
      fe_q_inst   <= fe_inst;
      fe_q_sample <= fe_sample;
    end
  end

  // READ ISSUE
  logic       issuing;
  logic [5:0] issue_chan;
  logic [2:0] issue_word;      // 0 is the newest of the seven words
  logic       issue_go;
  logic       u3_valid;

  // A channel's last read also reads its state word, so it waits a cycle when
  // stage 3 writes a state word into the same port.
  assign issue_go = issuing & run & ~fe_pending & ~((issue_word == 3'd6) & u3_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing    <= 1'b0;
      issue_chan <= '0;
      issue_word <= '0;
    end else if (clear) begin
      issuing    <= 1'b0;
      issue_chan <= '0;
      issue_word <= '0;
    end else if (run) begin
      if (release_now) begin
        issuing    <= 1'b1;
        issue_chan <= '0;
        issue_word <= '0;
      end else if (issue_go) begin
        if (issue_word == 3'd6) begin
          issue_word <= '0;
          issue_chan <= issue_chan + 6'd1;
          if (issue_chan == 6'd63)
            issuing <= 1'b0;
        end else begin
          issue_word <= issue_word + 3'd1;
        end
      end
    end
  end

  // HISTORY PORT
  logic        hist_req_q;
  logic [3:0]  hist_sample_q;
  logic [15:0] hist_select_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_req_q <= 1'b0;
      hist_we    <= 1'b0;
    end else if (clear) begin
      hist_req_q <= 1'b0;
      hist_we    <= 1'b0;
    end else if (run) begin
      hist_req_q <= sweeping | fe_pending | issue_go;
      hist_we    <= sweeping | fe_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      if (sweeping) begin
        hist_addr     <= sweep_addr;
        hist_sample_q <= 4'd0;
        hist_select_q <= 16'hFFFF;
      end else if (fe_pending) begin
        hist_addr     <= {fe_q_chan, fe_q_inst[6:4]};
        hist_sample_q <= fe_q_sample;
        hist_select_q <= 16'd1 << fe_q_inst[3:0];
      end else begin
        hist_addr     <= {issue_chan, inst_jm[6:4] - issue_word};
      end
    end
  end

  assign hist_req   = hist_req_q & run;
  assign hist_wdata = {16{hist_sample_q}};

  for (genvar n = 0; n < 16; n++) begin : g_hist_mask
    assign hist_wmask[4 * n +: 4] = {4{hist_select_q[n]}};
  end

  // READ TAGS
  logic       tag_valid [3];
  logic       tag_first [3];
  logic       tag_last [3];
  logic [6:0] tag_base [3];    // age of nibble 0 of the word

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++)
        tag_valid[s] <= 1'b0;
    end else if (clear) begin
      for (int s = 0; s < 3; s++)
        tag_valid[s] <= 1'b0;
    end else if (run) begin
      tag_valid[0] <= issue_go;
      tag_valid[1] <= tag_valid[0];
      tag_valid[2] <= tag_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      tag_first[0] <= issue_word == 3'd0;
      tag_last[0]  <= issue_word == 3'd6;
      tag_base[0]  <= {issue_word, inst_jm[3:0]};
      for (int s = 1; s < 3; s++) begin
        tag_first[s] <= tag_first[s - 1];
        tag_last[s]  <= tag_last[s - 1];
        tag_base[s]  <= tag_base[s - 1];
      end
    end
  end

  // WORD TERMS
  logic signed [4:0]  score_part [4];
  logic signed [5:0]  total_part [4];
  logic signed [5:0]  newest_part [4];
  logic signed [4:0]  score_part_q [4];
  logic signed [5:0]  total_part_q [4];
  logic signed [5:0]  newest_part_q [4];
  logic               part_valid;
  logic               part_first;
  logic               part_last;

  brx_corr_terms u_terms (
    .word(hist_rdata), .base(tag_base[2]),
    .score_part(score_part), .total_part(total_part), .newest_part(newest_part));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      part_valid <= 1'b0;
    else if (clear)
      part_valid <= 1'b0;
    else if (run)
      part_valid <= tag_valid[2];
  end

  always_ff @(posedge clk) begin
    if (run) begin
      part_first    <= tag_first[2];
      part_last     <= tag_last[2];
      for (int q = 0; q < 4; q++) begin
        score_part_q[q]  <= score_part[q];
        total_part_q[q]  <= total_part[q];
        newest_part_q[q] <= newest_part[q];
      end
    end
  end

  // CHANNEL SUMS
  logic signed [8:0]  score;
  logic signed [10:0] total;
  logic signed [5:0]  newest;
  logic signed [8:0]  score_base;
  logic signed [10:0] total_base;
  logic signed [5:0]  newest_base;
  logic               result_valid;

  assign score_base  = part_first ? 9'sd0 : score;
  assign total_base  = part_first ? 11'sd0 : total;
  assign newest_base = part_first ? 6'sd0 : newest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else if (clear)
      result_valid <= 1'b0;
    else if (run)
      result_valid <= part_valid & part_last;
  end

  always_ff @(posedge clk) begin
    if (run && part_valid) begin
      score  <= score_base + 9'(score_part_q[0]) + 9'(score_part_q[1])
                           + 9'(score_part_q[2]) + 9'(score_part_q[3]);
      total  <= total_base + 11'(total_part_q[0]) + 11'(total_part_q[1])
                           + 11'(total_part_q[2]) + 11'(total_part_q[3]);
      newest <= newest_base + newest_part_q[0] + newest_part_q[1]
                            + newest_part_q[2] + newest_part_q[3];
    end
  end

  // STATE WORD
  logic [1:0]  old_phase;
  logic [5:0]  old_foff;
  logic        old_pending;
  logic [8:0]  old_start;
  logic [14:0] old_stamp;
  logic [6:0]  old_peak;

  assign old_phase   = st_rdata[1:0];
  assign old_foff    = st_rdata[7:2];
  assign old_pending = st_rdata[8];
  assign old_start   = st_rdata[17:9];
  assign old_stamp   = st_rdata[32:18];
  assign old_peak    = st_rdata[39:33];

  // UPDATE STAGE 1: PUSH AND PEAK DECISIONS
  logic [5:0]          result_chan;
  logic [8:0]          end_entry;
  logic                push;
  logic                above;
  logic                better;
  logic                keep_pending;
  logic [4:0]          push_quality;
  logic signed [16:0]  foff_high;
  logic signed [13:0]  foff_low;
  logic                u2_valid;
  logic [5:0]          u2_chan;
  logic                u2_accept;
  logic                u2_pending;
  logic [6:0]          u2_score;
  logic signed [5:0]   u2_newest;
  logic signed [16:0]  u2_foff_high;
  logic signed [13:0]  u2_foff_low;

  assign end_entry    = old_start[8:7] == 2'd0 ? old_start + 9'd256 : old_start - 9'd128;
  assign push         = result_valid & (inst_jm[1:0] == 2'd0) & old_pending & (ring_wptr == end_entry);
  assign keep_pending = old_pending & ~push;
  assign above        = ~score[8] & (score[7:0] >= inst_threshold);
  assign better       = ~keep_pending | (score[6:0] > old_peak);
  assign push_quality = 5'((8'(old_peak) + 8'd2) >> 2);

  // (S - 54) x 85 + 512 is split as 80 S and 5 S - 4078.
  assign foff_high = (17'(total) <<< 6) + (17'(total) <<< 4);
  assign foff_low  = (14'(total) <<< 2) + 14'(total) - 14'sd4078;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_chan <= '0;
      u2_valid    <= 1'b0;
    end else if (clear) begin
      result_chan <= '0;
      u2_valid    <= 1'b0;
    end else if (run) begin
      if (release_now)
        result_chan <= '0;
      else if (result_valid)
        result_chan <= result_chan + 6'd1;
      u2_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      u2_chan      <= result_chan;
      u2_accept    <= inst_window & inst_mask[result_chan] & above & better;
      u2_pending   <= keep_pending;
      u2_score     <= score[6:0];
      u2_newest    <= newest;
      u2_foff_high <= foff_high;
      u2_foff_low  <= foff_low;
    end
  end

  brx_corr_queue u_queue (
    .clk(clk), .rst_n(rst_n), .clear(clear), .hold(hold), .scan_en(scan_en),
    .push(push), .push_data({result_chan, old_start, old_stamp, old_foff, push_quality}),
    .ring_wptr(ring_wptr),
    .desc_valid(desc_valid), .desc_ready(desc_ready),
    .desc_data({desc_chan, desc_start, desc_stamp, desc_foff, desc_quality}),
    .queue_drop_count(queue_drop_count), .queue_stale_count(queue_stale_count));

  // UPDATE STAGE 2: NEW STATE
  logic signed [17:0] foff_sum;
  logic signed [7:0]  foff_shifted;
  logic [5:0]         foff_estimate;
  logic [5:0]         new_foff;
  logic [1:0]         new_phase;
  logic [39:0]        u3_state;
  logic [5:0]         u3_chan;
  logic               u3_write;
  logic signed [5:0]  u3_newest;
  logic signed [5:0]  u3_foff;

  assign foff_sum     = 18'(u2_foff_high) + 18'(u2_foff_low);
  assign foff_shifted = foff_sum[17:10];
  assign new_phase    = u2_accept ? inst_jm[1:0] : old_phase;

  always_comb begin
    if (foff_shifted > 8'sd31)
      foff_estimate = 6'd31;
    else if (foff_shifted < -8'sd32)
      foff_estimate = 6'b100000;
    else
      foff_estimate = foff_shifted[5:0];
  end

  assign new_foff = u2_accept ? foff_estimate : old_foff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      u3_valid <= 1'b0;
    else if (clear)
      u3_valid <= 1'b0;
    else if (run)
      u3_valid <= u2_valid;
  end

  always_ff @(posedge clk) begin
    if (run) begin
      u3_chan   <= u2_chan;
      u3_write  <= new_phase == inst_jm[1:0];
      u3_newest <= u2_newest;
      u3_foff   <= new_foff;
      if (u2_accept)
        u3_state <= {u2_score, inst_distance[14:0], inst_start, 1'b1, new_foff, new_phase};
      else
        u3_state <= {old_peak, old_stamp, old_start, u2_pending, old_foff, old_phase};
    end
  end

  assign last_chan_done = u3_valid & (u3_chan == 6'd63);

  // UPDATE STAGE 3: SLOT SAMPLE
  logic signed [7:0] bit_sum;
  logic signed [5:0] bit_shifted;
  logic [3:0]        bit_value;

  assign bit_sum     = (8'(u3_newest) <<< 1) - 8'(u3_foff) + 8'sd2;
  assign bit_shifted = bit_sum[7:2];

  always_comb begin
    if (bit_shifted > 6'sd7)
      bit_value = 4'd7;
    else if (bit_shifted < -6'sd8)
      bit_value = 4'b1000;
    else
      bit_value = bit_shifted[3:0];
  end

  // STATE PORT
  logic        st_req_q;
  logic [39:0] st_state_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_req_q <= 1'b0;
      st_we    <= 1'b0;
    end else if (clear) begin
      st_req_q <= 1'b0;
      st_we    <= 1'b0;
    end else if (run) begin
      st_req_q <= (sweeping & (sweep_addr[8:6] == 3'd0)) | u3_valid
                | (issue_go & (issue_word == 3'd6));
      st_we    <= sweeping | u3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      if (sweeping) begin
        st_addr    <= sweep_addr[5:0];
        st_state_q <= '0;
      end else if (u3_valid) begin
        st_addr    <= u3_chan;
        st_state_q <= u3_state;
      end else begin
        st_addr    <= issue_chan;
      end
    end
  end

  assign st_req   = st_req_q & run;
  assign st_wdata = {24'd0, st_state_q};

  // SLOT-BUFFER PORTS
  logic        slot_write;
  logic [1:0]  read_macro;
  logic [2:0]  slot_req_q;
  logic [3:0]  slot_sample_q;
  logic [15:0] slot_select_q;
  logic        read_valid [3];
  logic [1:0]  read_tag [3];

  assign slot_write = u3_valid & u3_write;
  assign read_macro = det_rd_word[4:3];
  assign det_rd_gnt = det_rd_req & run & ~(slot_write & (ring_wptr[8:7] == read_macro));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_req_q <= '0;
      slot_we    <= '0;
    end else if (clear) begin
      slot_req_q <= '0;
      slot_we    <= '0;
    end else if (run) begin
      for (int m = 0; m < 3; m++) begin
        slot_req_q[m] <= (slot_write & (ring_wptr[8:7] == 2'(m)))
                       | (det_rd_gnt & (read_macro == 2'(m)));
        slot_we[m]    <= slot_write & (ring_wptr[8:7] == 2'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      for (int m = 0; m < 3; m++) begin
        if (slot_write && ring_wptr[8:7] == 2'(m))
          slot_addr[m] <= {u3_chan, ring_wptr[6:4]};
        else
          slot_addr[m] <= {det_rd_chan, det_rd_word[2:0]};
      end
      if (slot_write) begin
        slot_sample_q <= bit_value;
        slot_select_q <= 16'd1 << ring_wptr[3:0];
      end
    end
  end

  assign slot_req = slot_req_q & {3{run}};

  for (genvar m = 0; m < 3; m++) begin : g_slot_data
    assign slot_wdata[m] = {16{slot_sample_q}};
    for (genvar n = 0; n < 16; n++) begin : g_mask
      assign slot_wmask[m][4 * n +: 4] = {4{slot_select_q[n]}};
    end
  end

  // DETECTOR READ RETURN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++)
        read_valid[s] <= 1'b0;
    end else if (clear) begin
      for (int s = 0; s < 3; s++)
        read_valid[s] <= 1'b0;
    end else if (run) begin
      read_valid[0] <= det_rd_gnt;
      read_valid[1] <= read_valid[0];
      read_valid[2] <= read_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      read_tag[0] <= read_macro;
      read_tag[1] <= read_tag[0];
      read_tag[2] <= read_tag[1];
    end
  end

  assign det_rd_valid = read_valid[2];

  always_comb begin
    case (read_tag[2])
      2'd1:    det_rd_data = slot_rdata[1];
      2'd2:    det_rd_data = slot_rdata[2];
      default: det_rd_data = slot_rdata[0];
    endcase
  end

endmodule
