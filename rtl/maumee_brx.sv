// VDL Mode 4 burst receiver: 64 channels from I/Q samples to burst reports.
module maumee_brx #(
  parameter int NSTATES = 4
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,

  // SAMPLES IN
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_valid,
  input  logic        smp_slot,

  // REPORTS OUT
  output logic [31:0] rpt_data,
  output logic        rpt_valid,
  output logic        rpt_last,
  input  logic        rpt_ready,

  // REGISTER RING
  input  logic        ring_si,
  input  logic        ring_cap,
  input  logic        ring_upd,
  output logic        ring_so,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // SRAM BIST
  input  logic        bist_start,
  output logic        bist_done,
  output logic [7:0]  bist_fail
);

  import brx_pkg::*;

  // RESETS
  logic rst_sync_n;
  logic ring_rst_sync_n;

  brx_reset_sync u_rst_sync (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .rst_sync_n(rst_sync_n));

  brx_reset_sync u_ring_rst_sync (
    .clk(ring_clk), .rst_n(ring_rst_n), .test_mode(test_mode), .rst_sync_n(ring_rst_sync_n));

  // Chains are stitched after placement, so the RTL only reserves the ports.
  assign scan_out = 8'h00;

  // CONTROL
  logic        pipe_hold;
  logic        pipe_clear;
  logic        bist_session;
  logic        report_open;
  logic        det_clock_en;
  logic        fmt_clock_en;
  logic        bist_clock_en;
  logic        clk_det;
  logic        clk_fmt;
  logic        clk_bist;

  // CONFIGURATION AND STATUS
  logic [7:0]  cfg_sync_threshold;
  logic [63:0] cfg_chan_mask;
  logic [3:0]  cfg_bist_inject;
  logic [15:0] overrun_count;
  logic [15:0] queue_drop_count;
  logic [15:0] queue_stale_count;
  logic [15:0] burst_stale_count;
  logic [15:0] report_count;
  logic [23:0] detect_cycles;
  logic [15:0] latency_max;
  logic [15:0] latency_min;

  // CHANNELIZER TO CORRELATOR
  logic        in_accept;
  logic        in_slot;
  logic        fe_valid;
  logic [5:0]  fe_chan;
  logic [6:0]  fe_inst;
  logic [7:0]  fe_freq;

  // CORRELATOR TO DETECTOR
  logic        desc_valid;
  logic        desc_ready;
  logic [5:0]  desc_chan;
  logic [8:0]  desc_start;
  logic [14:0] desc_stamp;
  logic [5:0]  desc_foff;
  logic [4:0]  desc_quality;
  logic        det_rd_req;
  logic [5:0]  det_rd_chan;
  logic [4:0]  det_rd_word;
  logic        det_rd_gnt;
  logic        det_rd_valid;
  logic [63:0] det_rd_data;
  logic [8:0]  ring_wptr;

  // DETECTOR TO FORMATTER
  logic        word_valid;
  logic        word_ready;
  logic [31:0] word_data;
  logic        word_last;

  // MEMORY PORTS
  logic        pdl_req, pdl_we;
  logic [8:0]  pdl_addr;
  logic [31:0] pdl_wdata, pdl_rdata;
  logic        fbuf_req, fbuf_we;
  logic [7:0]  fbuf_addr;
  logic [31:0] fbuf_wdata, fbuf_rdata;
  logic        hist_req, hist_we;
  logic [8:0]  hist_addr;
  logic [63:0] hist_wdata, hist_wmask, hist_rdata;
  logic        st_req, st_we;
  logic [5:0]  st_addr;
  logic [63:0] st_wdata, st_rdata;
  logic [2:0]  slot_req, slot_we;
  logic [8:0]  slot_addr [3];
  logic [63:0] slot_wdata [3];
  logic [63:0] slot_wmask [3];
  logic [63:0] slot_rdata [3];
  logic        surv_wreq, surv_rreq;
  logic [8:0]  surv_waddr, surv_raddr;
  logic [15:0] surv_wdata, surv_rdata;

  // BIST PORTS, ONE ENTRY PER MACRO
  logic        bist_en;
  logic [7:0]  bist_req;
  logic [7:0]  bist_we;
  logic [8:0]  bist_addr;
  logic [15:0] bist_pattern;
  logic [8:0]  bist_raddr;
  logic        bist_rreq;

  // CLOCK GATES
  // Each gate opens on work arriving from the free-running side and stays
  // open while its unit reports itself busy. A clear must reach every unit.
  logic det_busy;
  logic fmt_busy;
  logic bist_busy;
  logic bist_start_q;                 // bist_start at the previous clk edge
  logic bist_start_rise;              // bist_start rose at the previous clk edge

  // bist_start is sampled at every edge, in reset too, so that a level that
  // is high when the reset releases is no rise. The rise flag is held clear
  // by the synchronized reset, so a rise while rst_n is low or at the first
  // two edges after it rises starts no test.
  always_ff @(posedge clk)
    bist_start_q <= bist_start;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n)
      bist_start_rise <= 1'b0;
    else
      bist_start_rise <= bist_start & ~bist_start_q;
  end

  assign det_clock_en  = desc_valid | det_busy | pipe_clear;
  assign fmt_clock_en  = word_valid | fmt_busy | pipe_clear;
  assign bist_clock_en = bist_start_rise | bist_busy;

  brx_clock_gate u_cg_det (
    .clk(clk), .enable(det_clock_en), .test_enable(scan_en), .gated_clk(clk_det));

  brx_clock_gate u_cg_fmt (
    .clk(clk), .enable(fmt_clock_en), .test_enable(scan_en), .gated_clk(clk_fmt));

  brx_clock_gate u_cg_bist (
    .clk(clk), .enable(bist_clock_en), .test_enable(scan_en), .gated_clk(clk_bist));

  // UNITS
  brx_chan u_chan (
    .clk(clk), .rst_n(rst_sync_n), .clear(pipe_clear), .hold(pipe_hold),
    .smp_i(smp_i), .smp_q(smp_q), .smp_valid(smp_valid), .smp_slot(smp_slot),
    .pdl_req(pdl_req), .pdl_we(pdl_we), .pdl_addr(pdl_addr), .pdl_wdata(pdl_wdata),
    .pdl_rdata(pdl_rdata),
    .fbuf_req(fbuf_req), .fbuf_we(fbuf_we), .fbuf_addr(fbuf_addr), .fbuf_wdata(fbuf_wdata),
    .fbuf_rdata(fbuf_rdata),
    .in_accept(in_accept), .in_slot(in_slot),
    .fe_valid(fe_valid), .fe_chan(fe_chan), .fe_inst(fe_inst), .fe_freq(fe_freq),
    .overrun_count(overrun_count));

  brx_corr u_corr (
    .clk(clk), .rst_n(rst_sync_n), .clear(pipe_clear), .hold(pipe_hold), .scan_en(scan_en),
    .in_accept(in_accept), .in_slot(in_slot),
    .fe_valid(fe_valid), .fe_chan(fe_chan), .fe_inst(fe_inst), .fe_freq(fe_freq),
    .cfg_sync_threshold(cfg_sync_threshold), .cfg_chan_mask(cfg_chan_mask),
    .hist_req(hist_req), .hist_we(hist_we), .hist_addr(hist_addr), .hist_wdata(hist_wdata),
    .hist_wmask(hist_wmask), .hist_rdata(hist_rdata),
    .st_req(st_req), .st_we(st_we), .st_addr(st_addr), .st_wdata(st_wdata), .st_rdata(st_rdata),
    .slot_req(slot_req), .slot_we(slot_we), .slot_addr(slot_addr), .slot_wdata(slot_wdata),
    .slot_wmask(slot_wmask), .slot_rdata(slot_rdata),
    .det_rd_req(det_rd_req), .det_rd_chan(det_rd_chan), .det_rd_word(det_rd_word),
    .det_rd_gnt(det_rd_gnt), .det_rd_valid(det_rd_valid), .det_rd_data(det_rd_data),
    .ring_wptr(ring_wptr),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_chan(desc_chan),
    .desc_start(desc_start), .desc_stamp(desc_stamp), .desc_foff(desc_foff),
    .desc_quality(desc_quality),
    .queue_drop_count(queue_drop_count), .queue_stale_count(queue_stale_count),
    .latency_max(latency_max), .latency_min(latency_min));

  brx_det #(.NSTATES(NSTATES)) u_det (
    .clk(clk_det), .rst_n(rst_sync_n), .clear(pipe_clear), .hold(pipe_hold), .scan_en(scan_en),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_chan(desc_chan),
    .desc_start(desc_start), .desc_stamp(desc_stamp), .desc_foff(desc_foff),
    .desc_quality(desc_quality),
    .det_rd_req(det_rd_req), .det_rd_chan(det_rd_chan), .det_rd_word(det_rd_word),
    .det_rd_gnt(det_rd_gnt), .det_rd_valid(det_rd_valid), .det_rd_data(det_rd_data),
    .ring_wptr(ring_wptr),
    .surv_wreq(surv_wreq), .surv_waddr(surv_waddr), .surv_wdata(surv_wdata),
    .surv_rreq(surv_rreq), .surv_raddr(surv_raddr), .surv_rdata(surv_rdata),
    .out_valid(word_valid), .out_ready(word_ready), .out_data(word_data), .out_last(word_last),
    .detect_cycles(detect_cycles), .burst_stale_count(burst_stale_count), .busy(det_busy));

  brx_fmt u_fmt (
    .clk(clk_fmt), .rst_n(rst_sync_n), .clear(pipe_clear), .hold(pipe_hold), .scan_en(scan_en),
    .in_valid(word_valid), .in_ready(word_ready), .in_data(word_data), .in_last(word_last),
    .rpt_data(rpt_data), .rpt_valid(rpt_valid), .rpt_last(rpt_last), .rpt_ready(rpt_ready),
    .report_open(report_open), .report_count(report_count), .busy(fmt_busy));

  brx_ring u_ring (
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_sync_n),
    .ring_si(ring_si), .ring_cap(ring_cap), .ring_upd(ring_upd), .ring_so(ring_so),
    .clk(clk), .rst_n(rst_sync_n), .scan_en(scan_en),
    .cfg_sync_threshold(cfg_sync_threshold), .cfg_chan_mask(cfg_chan_mask),
    .cfg_bist_inject(cfg_bist_inject),
    .overrun_count(overrun_count), .queue_drop_count(queue_drop_count),
    .queue_stale_count(queue_stale_count), .burst_stale_count(burst_stale_count),
    .report_count(report_count), .detect_cycles(detect_cycles),
    .latency_max(latency_max), .latency_min(latency_min));

  brx_mbist u_mbist (
    .clk(clk_bist), .rst_n(rst_sync_n),
    .bist_start(bist_start_rise), .bist_done(bist_done), .bist_fail(bist_fail),
    .cfg_bist_inject(cfg_bist_inject), .report_open(report_open),
    .busy(bist_busy), .pipe_hold(pipe_hold), .pipe_clear(pipe_clear),
    .session(bist_session),
    .bist_en(bist_en), .bist_req(bist_req), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_rreq(bist_rreq), .bist_raddr(bist_raddr), .bist_pattern(bist_pattern),
    .rdata_pdl(pdl_rdata), .rdata_fbuf(fbuf_rdata), .rdata_hist(hist_rdata),
    .rdata_st(st_rdata), .rdata_slot0(slot_rdata[0]), .rdata_slot1(slot_rdata[1]),
    .rdata_slot2(slot_rdata[2]), .rdata_surv(surv_rdata));

  // MEMORIES
  brx_sram_1p #(.WORDS(512), .BITS(32)) u_pfb_dl (
    .clk(clk), .block(bist_session),
    .req(pdl_req), .we(pdl_we), .addr(pdl_addr), .wdata(pdl_wdata), .wmask({32{1'b1}}),
    .rdata(pdl_rdata),
    .bist_en(bist_en), .bist_req(bist_req[0]), .bist_we(bist_we[0]), .bist_addr(bist_addr),
    .bist_pattern(bist_pattern[1:0]));

  brx_sram_1p #(.WORDS(256), .BITS(32)) u_fft_buf (
    .clk(clk), .block(bist_session),
    .req(fbuf_req), .we(fbuf_we), .addr(fbuf_addr), .wdata(fbuf_wdata), .wmask({32{1'b1}}),
    .rdata(fbuf_rdata),
    .bist_en(bist_en), .bist_req(bist_req[1]), .bist_we(bist_we[1]), .bist_addr(bist_addr[7:0]),
    .bist_pattern(bist_pattern[3:2]));

  brx_sram_1p #(.WORDS(512), .BITS(64)) u_cor_hist (
    .clk(clk), .block(bist_session),
    .req(hist_req), .we(hist_we), .addr(hist_addr), .wdata(hist_wdata), .wmask(hist_wmask),
    .rdata(hist_rdata),
    .bist_en(bist_en), .bist_req(bist_req[2]), .bist_we(bist_we[2]), .bist_addr(bist_addr),
    .bist_pattern(bist_pattern[5:4]));

  brx_sram_1p #(.WORDS(64), .BITS(64)) u_cor_st (
    .clk(clk), .block(bist_session),
    .req(st_req), .we(st_we), .addr(st_addr), .wdata(st_wdata), .wmask({64{1'b1}}),
    .rdata(st_rdata),
    .bist_en(bist_en), .bist_req(bist_req[3]), .bist_we(bist_we[3]), .bist_addr(bist_addr[5:0]),
    .bist_pattern(bist_pattern[7:6]));

  brx_sram_1p #(.WORDS(512), .BITS(64)) u_slot0 (
    .clk(clk), .block(bist_session),
    .req(slot_req[0]), .we(slot_we[0]), .addr(slot_addr[0]), .wdata(slot_wdata[0]),
    .wmask(slot_wmask[0]), .rdata(slot_rdata[0]),
    .bist_en(bist_en), .bist_req(bist_req[4]), .bist_we(bist_we[4]), .bist_addr(bist_addr),
    .bist_pattern(bist_pattern[9:8]));

  brx_sram_1p #(.WORDS(512), .BITS(64)) u_slot1 (
    .clk(clk), .block(bist_session),
    .req(slot_req[1]), .we(slot_we[1]), .addr(slot_addr[1]), .wdata(slot_wdata[1]),
    .wmask(slot_wmask[1]), .rdata(slot_rdata[1]),
    .bist_en(bist_en), .bist_req(bist_req[5]), .bist_we(bist_we[5]), .bist_addr(bist_addr),
    .bist_pattern(bist_pattern[11:10]));

  brx_sram_1p #(.WORDS(512), .BITS(64)) u_slot2 (
    .clk(clk), .block(bist_session),
    .req(slot_req[2]), .we(slot_we[2]), .addr(slot_addr[2]), .wdata(slot_wdata[2]),
    .wmask(slot_wmask[2]), .rdata(slot_rdata[2]),
    .bist_en(bist_en), .bist_req(bist_req[6]), .bist_we(bist_we[6]), .bist_addr(bist_addr),
    .bist_pattern(bist_pattern[13:12]));

  brx_sram_2p #(.WORDS(512), .BITS(16)) u_surv (
    .clk(clk), .block(bist_session),
    .wreq(surv_wreq), .waddr(surv_waddr), .wdata(surv_wdata),
    .rreq(surv_rreq), .raddr(surv_raddr), .rdata(surv_rdata),
    .bist_en(bist_en), .bist_wreq(bist_req[7] & bist_we[7]), .bist_waddr(bist_addr),
    .bist_rreq(bist_rreq), .bist_raddr(bist_raddr), .bist_pattern(bist_pattern[15:14]));

endmodule
