// Memory test bench: the eight SRAM wrappers with the kit's functional models.
`timescale 1ns/1ps
module tb_mbist;

  localparam real PERIOD = 8.695;
  localparam int  TEST_CYCLES = 10247;        // session rise to bist_done, no open report

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // START REGISTER AND CLOCK GATE AS IN THE TOP
  logic        bist_start = 1'b0;
  logic        bist_start_q;
  logic        bist_start_rise;
  logic        bist_busy;
  logic        clk_bist;
  logic        bist_done;
  logic [7:0]  bist_fail;
  logic [3:0]  cfg_bist_inject = 4'd0;
  logic        report_open = 1'b0;
  logic        pipe_hold;
  logic        pipe_clear;
  logic        session;
  logic        bist_en;
  logic [7:0]  bist_req;
  logic [7:0]  bist_we;
  logic [8:0]  bist_addr;
  logic        bist_rreq;
  logic [8:0]  bist_raddr;
  logic [15:0] bist_pattern;

  always_ff @(posedge clk)
    bist_start_q <= bist_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_start_rise <= 1'b0;
    else
      bist_start_rise <= bist_start & ~bist_start_q;
  end

  brx_clock_gate u_cg_bist (
    .clk(clk), .enable(bist_start_rise | bist_busy), .test_enable(1'b0), .gated_clk(clk_bist));

  // FUNCTIONAL TRAFFIC
  // Every functional port requests at random, so only session keeps the
  // macros' functional enables low.
  logic [7:0]  func_req;
  logic [7:0]  func_we;
  logic [8:0]  func_addr;
  logic [63:0] func_data;

  always @(negedge clk) begin
    for (int k = 0; k < 8; k++) begin
      func_req[k] <= ($urandom_range(99) < 40);
      func_we[k]  <= 1'($urandom);
    end
    func_addr <= 9'($urandom);
    func_data <= {$urandom, $urandom};
  end

  // MEMORIES
  logic [31:0] pdl_rdata;
  logic [31:0] fbuf_rdata;
  logic [63:0] hist_rdata;
  logic [63:0] st_rdata;
  logic [63:0] slot_rdata [3];
  logic [15:0] surv_rdata;

  brx_mbist u_mbist (
    .clk(clk_bist), .rst_n(rst_n),
    .bist_start(bist_start_rise), .bist_done(bist_done), .bist_fail(bist_fail),
    .cfg_bist_inject(cfg_bist_inject), .report_open(report_open),
    .busy(bist_busy), .pipe_hold(pipe_hold), .pipe_clear(pipe_clear),
    .session(session),
    .bist_en(bist_en), .bist_req(bist_req), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_rreq(bist_rreq), .bist_raddr(bist_raddr), .bist_pattern(bist_pattern),
    .rdata_pdl(pdl_rdata), .rdata_fbuf(fbuf_rdata), .rdata_hist(hist_rdata),
    .rdata_st(st_rdata), .rdata_slot0(slot_rdata[0]), .rdata_slot1(slot_rdata[1]),
    .rdata_slot2(slot_rdata[2]), .rdata_surv(surv_rdata));

  brx_sram_1p #(.WORDS(512), .BITS(32)) u_pfb_dl (
    .clk(clk), .block(session),
    .req(func_req[0]), .we(func_we[0]), .addr(func_addr), .wdata(func_data[31:0]),
    .wmask({32{1'b1}}), .rdata(pdl_rdata),
    .bist_en(bist_en), .bist_req(bist_req[0]), .bist_we(bist_we[0]), .bist_addr(bist_addr),
    .bist_pattern(bist_pattern[1:0]));

  brx_sram_1p #(.WORDS(256), .BITS(32)) u_fft_buf (
    .clk(clk), .block(session),
    .req(func_req[1]), .we(func_we[1]), .addr(func_addr[7:0]), .wdata(func_data[31:0]),
    .wmask({32{1'b1}}), .rdata(fbuf_rdata),
    .bist_en(bist_en), .bist_req(bist_req[1]), .bist_we(bist_we[1]), .bist_addr(bist_addr[7:0]),
    .bist_pattern(bist_pattern[3:2]));

  brx_sram_1p #(.WORDS(512), .BITS(64)) u_cor_hist (
    .clk(clk), .block(session),
    .req(func_req[2]), .we(func_we[2]), .addr(func_addr), .wdata(func_data),
    .wmask({64{1'b1}}), .rdata(hist_rdata),
    .bist_en(bist_en), .bist_req(bist_req[2]), .bist_we(bist_we[2]), .bist_addr(bist_addr),
    .bist_pattern(bist_pattern[5:4]));

  brx_sram_1p #(.WORDS(64), .BITS(64)) u_cor_st (
    .clk(clk), .block(session),
    .req(func_req[3]), .we(func_we[3]), .addr(func_addr[5:0]), .wdata(func_data),
    .wmask({64{1'b1}}), .rdata(st_rdata),
    .bist_en(bist_en), .bist_req(bist_req[3]), .bist_we(bist_we[3]), .bist_addr(bist_addr[5:0]),
    .bist_pattern(bist_pattern[7:6]));

  brx_sram_1p #(.WORDS(512), .BITS(64)) u_slot0 (
    .clk(clk), .block(session),
    .req(func_req[4]), .we(func_we[4]), .addr(func_addr), .wdata(func_data),
    .wmask({64{1'b1}}), .rdata(slot_rdata[0]),
    .bist_en(bist_en), .bist_req(bist_req[4]), .bist_we(bist_we[4]), .bist_addr(bist_addr),
    .bist_pattern(bist_pattern[9:8]));

  brx_sram_1p #(.WORDS(512), .BITS(64)) u_slot1 (
    .clk(clk), .block(session),
    .req(func_req[5]), .we(func_we[5]), .addr(func_addr), .wdata(func_data),
    .wmask({64{1'b1}}), .rdata(slot_rdata[1]),
    .bist_en(bist_en), .bist_req(bist_req[5]), .bist_we(bist_we[5]), .bist_addr(bist_addr),
    .bist_pattern(bist_pattern[11:10]));

  brx_sram_1p #(.WORDS(512), .BITS(64)) u_slot2 (
    .clk(clk), .block(session),
    .req(func_req[6]), .we(func_we[6]), .addr(func_addr), .wdata(func_data),
    .wmask({64{1'b1}}), .rdata(slot_rdata[2]),
    .bist_en(bist_en), .bist_req(bist_req[6]), .bist_we(bist_we[6]), .bist_addr(bist_addr),
    .bist_pattern(bist_pattern[13:12]));

  brx_sram_2p #(.WORDS(512), .BITS(16)) u_surv (
    .clk(clk), .block(session),
    .wreq(func_req[7] & func_we[7]), .waddr(func_addr), .wdata(func_data[15:0]),
    .rreq(func_req[7] & ~func_we[7]), .raddr(~func_addr), .rdata(surv_rdata),
    .bist_en(bist_en), .bist_wreq(bist_req[7] & bist_we[7]), .bist_waddr(bist_addr),
    .bist_rreq(bist_rreq), .bist_raddr(bist_raddr), .bist_pattern(bist_pattern[15:14]));

  // MACRO PINS
  logic [7:0] pin_bist_en;
  logic [7:0] pin_men;                        // functional enable, either port
  logic [7:0] pin_bist_men;                   // BIST enable, either port
  logic [7:0] pin_bist_wen;
  logic [8:0] pin_bist_addr [8];
  logic       pin_surv_bist_read;
  logic [8:0] pin_surv_bist_raddr;

  assign pin_bist_en  = {u_surv.g_512x16.u_macro.A_BIST_EN, u_slot2.g_512x64.u_macro.A_BIST_EN,
                         u_slot1.g_512x64.u_macro.A_BIST_EN, u_slot0.g_512x64.u_macro.A_BIST_EN,
                         u_cor_st.g_64x64.u_macro.A_BIST_EN, u_cor_hist.g_512x64.u_macro.A_BIST_EN,
                         u_fft_buf.g_256x32.u_macro.A_BIST_EN, u_pfb_dl.g_512x32.u_macro.A_BIST_EN};
  assign pin_men      = {u_surv.g_512x16.u_macro.A_MEN | u_surv.g_512x16.u_macro.B_MEN,
                         u_slot2.g_512x64.u_macro.A_MEN, u_slot1.g_512x64.u_macro.A_MEN,
                         u_slot0.g_512x64.u_macro.A_MEN, u_cor_st.g_64x64.u_macro.A_MEN,
                         u_cor_hist.g_512x64.u_macro.A_MEN, u_fft_buf.g_256x32.u_macro.A_MEN,
                         u_pfb_dl.g_512x32.u_macro.A_MEN};
  assign pin_bist_men = {u_surv.g_512x16.u_macro.A_BIST_MEN | u_surv.g_512x16.u_macro.B_BIST_MEN,
                         u_slot2.g_512x64.u_macro.A_BIST_MEN, u_slot1.g_512x64.u_macro.A_BIST_MEN,
                         u_slot0.g_512x64.u_macro.A_BIST_MEN, u_cor_st.g_64x64.u_macro.A_BIST_MEN,
                         u_cor_hist.g_512x64.u_macro.A_BIST_MEN, u_fft_buf.g_256x32.u_macro.A_BIST_MEN,
                         u_pfb_dl.g_512x32.u_macro.A_BIST_MEN};
  assign pin_bist_wen = {u_surv.g_512x16.u_macro.A_BIST_MEN, u_slot2.g_512x64.u_macro.A_BIST_WEN,
                         u_slot1.g_512x64.u_macro.A_BIST_WEN, u_slot0.g_512x64.u_macro.A_BIST_WEN,
                         u_cor_st.g_64x64.u_macro.A_BIST_WEN, u_cor_hist.g_512x64.u_macro.A_BIST_WEN,
                         u_fft_buf.g_256x32.u_macro.A_BIST_WEN, u_pfb_dl.g_512x32.u_macro.A_BIST_WEN};
  assign pin_bist_addr[0] = u_pfb_dl.g_512x32.u_macro.A_BIST_ADDR;
  assign pin_bist_addr[1] = {1'b0, u_fft_buf.g_256x32.u_macro.A_BIST_ADDR};
  assign pin_bist_addr[2] = u_cor_hist.g_512x64.u_macro.A_BIST_ADDR;
  assign pin_bist_addr[3] = {3'b0, u_cor_st.g_64x64.u_macro.A_BIST_ADDR};
  assign pin_bist_addr[4] = u_slot0.g_512x64.u_macro.A_BIST_ADDR;
  assign pin_bist_addr[5] = u_slot1.g_512x64.u_macro.A_BIST_ADDR;
  assign pin_bist_addr[6] = u_slot2.g_512x64.u_macro.A_BIST_ADDR;
  assign pin_bist_addr[7] = u_surv.g_512x16.u_macro.A_BIST_ADDR;
  assign pin_surv_bist_read  = u_surv.g_512x16.u_macro.B_BIST_MEN;
  assign pin_surv_bist_raddr = u_surv.g_512x16.u_macro.B_BIST_ADDR;

  // CHECKS
  int errors = 0;
  int cycle = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 30)
      $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  // Pin history over the last five edges, index 0 the newest.
  logic [7:0] hist_bist_en [5];
  logic [7:0] hist_men [5];
  logic [7:0] hist_bist_men [5];
  int         writes [8][512];
  int         reads [8][512];
  int         session_edge;
  int         enable_edge;
  int         done_edge;
  int         open_edges;
  bit         open_seen_with_bist_en;

  always @(posedge clk) begin
    cycle++;
    for (int i = 4; i > 0; i--) begin
      hist_bist_en[i]  = hist_bist_en[i - 1];
      hist_men[i]      = hist_men[i - 1];
      hist_bist_men[i] = hist_bist_men[i - 1];
    end
    hist_bist_en[0]  = pin_bist_en;
    hist_men[0]      = pin_men;
    hist_bist_men[0] = pin_bist_men;

    // BIST_EN changed between edges 2 and 3 back: functional enables low on
    // two edges either side, BIST enables low on the edges next to it.
    for (int k = 0; k < 8; k++) begin
      if (rst_n && (hist_bist_en[2][k] != hist_bist_en[3][k])) begin
        if (hist_men[0][k] | hist_men[1][k] | hist_men[2][k] | hist_men[3][k] | hist_men[4][k])
          fail($sformatf("macro %0d functional enable within two cycles of a BIST_EN change", k));
        if (hist_bist_men[2][k] | hist_bist_men[3][k])
          fail($sformatf("macro %0d BIST enable next to a BIST_EN change", k));
      end
      if (pin_bist_en[k] && pin_men[k])
        fail($sformatf("macro %0d functional enable while BIST_EN is high", k));
    end

    // access counts per macro and address
    if (pin_bist_en[0]) begin
      for (int k = 0; k < 8; k++) begin
        if (pin_bist_men[k] && (k != 7 || !pin_surv_bist_read)) begin
          if (pin_bist_wen[k])
            writes[k][pin_bist_addr[k]]++;
          else
            reads[k][pin_bist_addr[k]]++;
        end
      end
      if (pin_surv_bist_read) begin
        reads[7][pin_surv_bist_raddr]++;
        if (u_surv.g_512x16.u_macro.A_BIST_MEN && (pin_bist_addr[7] == pin_surv_bist_raddr))
          fail("u_surv read and written at one address in one cycle");
      end
    end

    if (report_open && bist_en)
      open_seen_with_bist_en = 1'b1;
  end

  // A short report window: report_open falls only once pipe_hold is seen.
  task automatic open_report(input int cycles);
    @(negedge clk);
    report_open = 1'b1;
    repeat (cycles) @(negedge clk);
    report_open = 1'b0;
  endtask

  task automatic start_test();
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
  endtask

  // Runs one test and checks timing and access counts.
  task automatic run_test(input logic [3:0] inject, input int open_cycles,
                          input logic [7:0] expect_fail);
    int length;
    foreach (writes[k, a]) begin
      writes[k][a] = 0;
      reads[k][a] = 0;
    end
    open_seen_with_bist_en = 1'b0;
    cfg_bist_inject = inject;
    fork
      start_test();
      if (open_cycles > 0)
        open_report(open_cycles);
    join_none
    @(posedge clk iff session);
    session_edge = cycle;
    if (bist_done !== 1'b0 || bist_fail !== 8'd0)
      fail("bist_done or bist_fail not cleared at the start");
    if (!pipe_hold)
      fail("pipe_hold low during the test");
    @(posedge clk iff bist_en);
    enable_edge = cycle;
    @(posedge clk iff bist_done);
    done_edge = cycle;
    length = done_edge - session_edge;
    $display("RESULT inject=%h open=%0d cycles=%0d bist_en_after=%0d fail=%b", inject, open_cycles,
             length, enable_edge - session_edge, bist_fail);
    if (open_cycles == 0 && length != TEST_CYCLES)
      fail($sformatf("test took %0d cycles", length));
    if (length - (enable_edge - session_edge) != TEST_CYCLES - 2)
      fail($sformatf("%0d cycles from BIST_EN to bist_done", length - (enable_edge - session_edge)));
    if (bist_fail !== expect_fail)
      fail($sformatf("bist_fail %b, expected %b", bist_fail, expect_fail));
    if (session || pipe_hold || bist_en)
      fail("session, pipe_hold or bist_en still high at bist_done");
    if (open_seen_with_bist_en)
      fail("BIST_EN raised while a report was open");
    for (int k = 0; k < 8; k++) begin
      int words;
      words = (k == 1) ? 256 : (k == 3) ? 64 : 512;
      for (int a = 0; a < 512; a++) begin
        int want;
        want = (a < words) ? 10 : 0;
        if (writes[k][a] != want || reads[k][a] != want) begin
          fail($sformatf("macro %0d address %0d: %0d writes, %0d reads", k, a, writes[k][a], reads[k][a]));
          break;
        end
      end
    end
  endtask

  int clear_edges;
  int first_start;

  always @(posedge clk)
    if (pipe_clear)
      clear_edges++;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    if (bist_done !== 1'b0 || bist_fail !== 8'd0 || session !== 1'b0 || bist_en !== 1'b0)
      fail("outputs not at reset values");

    // pass
    clear_edges = 0;
    run_test(4'h0, 0, 8'h00);
    if (clear_edges != 1)
      fail($sformatf("pipe_clear high for %0d cycles", clear_edges));

    // one failing macro at a time
    for (int k = 0; k < 8; k++)
      run_test({1'b1, 3'(k)}, 0, 8'(1 << k));

    // inject bit 3 low: no failure
    run_test(4'h5, 0, 8'h00);

    // an open report delays BIST_EN
    run_test(4'h0, 37, 8'h00);
    run_test({1'b1, 3'd6}, 300, 8'h40);

    // bist_start held high through the test starts nothing more
    @(negedge clk);
    bist_start = 1'b1;
    @(posedge clk iff session);
    @(posedge clk iff bist_done);
    repeat (100) @(negedge clk);
    if (session)
      fail("a held bist_start started a second test");
    bist_start = 1'b0;

    // a start during a test is ignored
    first_start = cycle;
    start_test();
    repeat (2000) @(negedge clk);
    start_test();
    @(posedge clk iff bist_done);
    if (cycle - first_start > TEST_CYCLES + 5)
      fail("second start restarted the test");
    repeat (50) @(negedge clk);
    if (session)
      fail("a start during a test was not ignored");

    // rst_n in the middle of a test
    start_test();
    repeat ($urandom_range(9000, 100)) @(negedge clk);
    rst_n = 1'b0;
    #(1.0);
    if (bist_en || session || pipe_hold || bist_done || bist_fail != 8'd0)
      fail("outputs not cleared at once by rst_n");
    repeat (30) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    run_test(4'h0, 0, 8'h00);

    $display("RESULT errors=%0d", errors);
    if (errors == 0)
      $display("PASS tb_mbist");
    else
      $display("FAIL tb_mbist");
    $finish;
  end

endmodule
