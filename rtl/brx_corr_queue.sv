// Burst descriptor queue with stale-head drop, 64 entries.
module brx_corr_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        hold,
  input  logic        scan_en,
  input  logic        push,
  input  logic [40:0] push_data,      // {chan, start, stamp, foff, quality}
  input  logic [8:0]  ring_wptr,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [40:0] desc_data,
  output logic [15:0] queue_drop_count,
  output logic [15:0] queue_stale_count
);

  localparam int DEPTH     = 64;
  localparam int STALE_AGE = 368;

  logic [40:0] entry [DEPTH];
  logic [5:0]  write_ptr;
  logic [5:0]  read_ptr;
  logic [6:0]  stored;
  logic        head_loaded;
  logic        run;
  logic        full;
  logic        take;
  logic        stale;
  logic        leave;
  logic [9:0]  age_raw;
  logic [8:0]  age;

  assign run  = ~hold;
  assign full = stored[6];
  assign take = push & ~full;

  // HEAD AGE
  // The head's start entry is at most 383 behind, so one conditional add of
  // 384 brings the difference back into range.
  assign age_raw = {1'b0, ring_wptr} - {1'b0, desc_data[34:26]};
  assign age     = age_raw[9] ? age_raw[8:0] + 9'd384 : age_raw[8:0];
  assign stale   = age >= STALE_AGE[8:0];

  assign desc_valid = head_loaded & ~stale & run;
  assign leave      = head_loaded & (stale | desc_ready);

  // STORAGE
  // One gate per entry. The enable is deeper than a pointer decode, because
  // push comes from the state word through an add and a compare, and its
  // path now ends at the gate's GATE pin in place of 41 hold muxes.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        write_entry;
    logic        entry_clk;
    logic [40:0] stored_entry;

    assign write_entry = run & take & (write_ptr == index[5:0]);

    brx_clock_gate u_cg_entry (
      .clk(clk), .enable(write_entry), .test_enable(scan_en), .gated_clk(entry_clk));

    always_ff @(posedge entry_clk)
      stored_entry <= push_data;

    assign entry[index] = stored_entry;
  end

  always_ff @(posedge clk) begin
    if (run && !head_loaded && stored != 7'd0)
      desc_data <= entry[read_ptr];
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      stored      <= '0;
      head_loaded <= 1'b0;
    end else if (clear) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      stored      <= '0;
      head_loaded <= 1'b0;
    end else if (run) begin
      if (take)
        write_ptr <= write_ptr + 6'd1;
      if (leave)
        read_ptr <= read_ptr + 6'd1;
      if (take && !leave)
        stored <= stored + 7'd1;
      else if (leave && !take)
        stored <= stored - 7'd1;
      if (leave)
        head_loaded <= 1'b0;
      else if (stored != 7'd0)
        head_loaded <= 1'b1;
    end
  end

  // DROP COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_drop_count  <= '0;
      queue_stale_count <= '0;
    end else if (run) begin
      if (push && full && queue_drop_count != 16'hFFFF)
        queue_drop_count <= queue_drop_count + 16'd1;
      if (head_loaded && stale && queue_stale_count != 16'hFFFF)
        queue_stale_count <= queue_stale_count + 16'd1;
    end
  end

endmodule
