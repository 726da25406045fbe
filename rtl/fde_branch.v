// ===========================================================================
// fde_branch.v  One antenna partition of the FDE equalizer
// ===========================================================================

module fde_branch (
  input         clk_core,
  input         clk_radio,
  input         rst_core_n,
  input         rst_radio_n,
  input         scan_en,
  input         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [5:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [5:0]  scan_out,

  // samples
  input         smp_valid,
  input  [23:0] smp_data,
  input         cap_en,

  // configuration
  input  [3:0]  cfg_out_exp,
  input  [2:0]  cfg_mu,
  input  [3:0]  cfg_w_exp,

  // commands and data from the top
  input         adv_in,
  input         blk_start,
  input         blk_zero_old,
  input         blk_half,
  input         est_req,
  input  [7:0]  est_bin,
  input  [31:0] pil_word,
  input  [31:0] wgt_word,

  // results to the top
  output [31:0] res_word,
  output [31:0] prod_word,
  output        prod_valid,
  output [31:0] est_word,
  output [7:0]  blk_count,
  output        radio_idle,
  output        init_done,
  output [3:0]  blk_exp,
  output        sat_pulse,

  // memory test
  input         mbist_start,
  input         mbist_check,
  output        mbist_busy,
  output [2:0]  mbist_fail
);

  // Chains are stitched after placement
  assign scan_out = 6'd0;

  // ===========================================================================
  // Reset synchronizers
  // ===========================================================================

  wire core_rst_n;
  wire radio_rst_n;
  wire radio_core_rst_n;
  wire track_rst_n;

  reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_radio_reset (
    .clk        (clk_radio),
    .rst_n      (rst_radio_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (radio_rst_n)
  );

  reset_sync u_radio_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_radio_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (radio_core_rst_n)
  );

  // Block tracking in the core restarts with either reset. The two are
  // joined before a synchronizer of their own, so that its release is one
  // register edge.
  wire track_rst_in_n = rst_core_n & rst_radio_n;

  reset_sync u_track_reset (
    .clk        (clk_core),
    .rst_n      (track_rst_in_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (track_rst_n)
  );

  // ===========================================================================
  // Memory test controller
  // ===========================================================================

  // The check needs no register of its own here, since the top holds it
  // from an accepted start to the next
  reg  start_in_q;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_in_q <= 1'b0;
    end else begin
      start_in_q <= mbist_start;
    end
  end

  wire       bist_clk;
  wire       bist_en;
  wire       bist_clear;
  wire       bist_write;
  wire       bist_read;
  wire [7:0] bist_addr;
  wire [2:0] bist_background;
  wire       bist_value;
  wire       bist_compare;
  wire [2:0] port_fail;
  wire       test_hold;
  wire       test_window;
  wire       test_zero;

  // The top accepts the start and keeps the results, so the branch takes
  // every request and passes its compare units' fail bits
  fde_mbist #(
    .MEMORIES  (3),
    .TOP_LEVEL (0)
  ) u_mbist (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .start              (start_in_q),
    .check              (mbist_check),
    .allow              (1'b1),
    .refused            (),
    .hold               (test_hold),
    .level_start        (),
    .level_check        (),
    .levels_busy        (1'b0),
    .bist_clk           (bist_clk),
    .bist_en            (bist_en),
    .clear              (bist_clear),
    .write              (bist_write),
    .read               (bist_read),
    .addr               (bist_addr),
    .background         (bist_background),
    .value              (bist_value),
    .compare            (bist_compare),
    .port_fail          (port_fail),
    .busy               (test_window),
    .zero_start         (test_zero),
    .running            (),
    .done               (),
    .check_last         (),
    .fail               (mbist_fail)
  );

  assign mbist_busy = test_window;

  // Background and value, registered once for the branch's three compare
  // units, which stand within reach of the controller, for the write and a
  // cycle later for the compare
  reg  [2:0] pattern_background_q;
  reg        pattern_value_q;
  reg  [2:0] compare_background_q;
  reg        compare_value_q;

  always @(posedge bist_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pattern_background_q <= 3'd0;
      pattern_value_q      <= 1'b0;
      compare_background_q <= 3'd0;
      compare_value_q      <= 1'b0;
    end else begin
      pattern_background_q <= bist_background;
      pattern_value_q      <= bist_value;
      compare_background_q <= pattern_background_q;
      compare_value_q      <= pattern_value_q;
    end
  end

  // ===========================================================================
  // Overlap-save buffer
  // ===========================================================================

  wire         adv;
  wire         buf_wr_en;
  wire [7:0]   buf_wr_addr;
  wire [31:0]  buf_wr_data;
  wire         buf_rd_en;
  wire [7:0]   buf_rd_addr;
  wire [31:0]  buf_rd_data;
  wire         fft_rd_en;
  wire [7:0]   fft_rd_addr;
  wire [127:0] early_words;

  fde_osb u_osb (
    .clk_radio        (clk_radio),
    .rst_radio_n      (radio_rst_n),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data),
    .cap_en           (cap_en),
    .clk_core         (clk_core),
    .rst_core_n       (core_rst_n),
    .rst_radio_core_n (radio_core_rst_n),
    .rst_track_n      (track_rst_n),
    .adv              (adv),
    .scan_en          (scan_en),
    .test_window      (test_window),
    .buf_wr_en        (buf_wr_en),
    .buf_wr_addr      (buf_wr_addr),
    .buf_wr_data      (buf_wr_data),
    .buf_rd_en        (buf_rd_en),
    .buf_rd_addr      (buf_rd_addr),
    .buf_rd_data      (buf_rd_data),
    .fft_rd_en        (fft_rd_en),
    .fft_rd_addr      (fft_rd_addr),
    .early_words      (early_words),
    .blk_count        (blk_count),
    .radio_idle       (radio_idle)
  );

  wire [31:0] osb_test_data;

  mem_2p256x32 u_osb_mem (
    .wr_clk     (clk_radio),
    .wr_en      (buf_wr_en),
    .wr_addr    (buf_wr_addr),
    .wr_data    (buf_wr_data),
    .rd_clk     (clk_core),
    .rd_en      (buf_rd_en),
    .rd_addr    (buf_rd_addr),
    .rd_data    (buf_rd_data),
    .scan_en    (scan_en),
    .bist_clk   (bist_clk),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (osb_test_data)
  );

  fde_mbist_port #(
    .WIDTH (32),
    .LOCAL (0)
  ) u_osb_test (
    .clk                (bist_clk),
    .rst_n              (core_rst_n),
    .clear              (bist_clear),
    .background         (pattern_background_q),
    .value              (pattern_value_q),
    .compare_background (compare_background_q),
    .compare_value      (compare_value_q),
    .compare            (bist_compare),
    .mem_data           (osb_test_data),
    .mem_rd_data        (buf_rd_data),
    .fail               (port_fail[0])
  );

  // ===========================================================================
  // Branch control and bin memory
  // ===========================================================================

  wire        fft_start;
  wire        fft_zero_old;
  wire        fft_half;
  wire [3:0]  out_exp;
  wire [2:0]  mu;
  wire [3:0]  w_exp;
  wire [31:0] pilot;
  wire [31:0] weight;
  wire        mac_pass;
  wire        mac_issue;
  wire [7:0]  mac_bin;
  wire        fft_wr_en;
  wire [7:0]  fft_wr_addr;
  wire [31:0] fft_wr_data;
  wire        mac_wr;
  wire [7:0]  mac_wr_bin;
  wire [31:0] mac_wr_data;
  wire        bin_en;
  wire        bin_wr;
  wire [7:0]  bin_addr;
  wire [63:0] bin_wr_data;
  wire [63:0] bin_wr_mask;
  wire [63:0] bin_rd_data;
  wire [3:0]  fft_blk_exp;
  wire        fft_sat_pulse;

  fde_bctl u_bctl (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .adv_in          (adv_in),
    .blk_start       (blk_start),
    .blk_zero_old    (blk_zero_old),
    .blk_half        (blk_half),
    .est_req         (est_req),
    .est_bin         (est_bin),
    .pil_word        (pil_word),
    .wgt_word        (wgt_word),
    .cfg_out_exp     (cfg_out_exp),
    .cfg_mu          (cfg_mu),
    .cfg_w_exp       (cfg_w_exp),
    .adv             (adv),
    .fft_start       (fft_start),
    .fft_zero_old    (fft_zero_old),
    .fft_half        (fft_half),
    .out_exp         (out_exp),
    .mu              (mu),
    .w_exp           (w_exp),
    .pilot           (pilot),
    .weight          (weight),
    .mac_pass        (mac_pass),
    .mac_issue       (mac_issue),
    .mac_bin         (mac_bin),
    .fft_wr_en       (fft_wr_en),
    .fft_wr_addr     (fft_wr_addr),
    .fft_wr_data     (fft_wr_data),
    .mac_wr          (mac_wr),
    .mac_wr_bin      (mac_wr_bin),
    .mac_wr_data     (mac_wr_data),
    .mem_en          (bin_en),
    .mem_wr          (bin_wr),
    .mem_addr        (bin_addr),
    .mem_wr_data     (bin_wr_data),
    .mem_wr_mask     (bin_wr_mask),
    .mem_rd_estimate (bin_rd_data[63:32]),
    .fft_blk_exp     (fft_blk_exp),
    .fft_sat_pulse   (fft_sat_pulse),
    .est_word        (est_word),
    .init_done       (init_done),
    .blk_exp         (blk_exp),
    .sat_pulse       (sat_pulse),
    .test_hold       (test_hold),
    .test_zero       (test_zero)
  );

  wire [63:0] bin_test_data;

  mem_1p256x64 u_bin_mem (
    .clk        (clk_core),
    .en         (bin_en),
    .wr         (bin_wr),
    .addr       (bin_addr),
    .wr_data    (bin_wr_data),
    .wr_mask    (bin_wr_mask),
    .rd_data    (bin_rd_data),
    .scan_en    (scan_en),
    .bist_clk   (bist_clk),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bin_test_data)
  );

  fde_mbist_port #(
    .WIDTH (64),
    .LOCAL (0)
  ) u_bin_test (
    .clk                (bist_clk),
    .rst_n              (core_rst_n),
    .clear              (bist_clear),
    .background         (pattern_background_q),
    .value              (pattern_value_q),
    .compare_background (compare_background_q),
    .compare_value      (compare_value_q),
    .compare            (bist_compare),
    .mem_data           (bin_test_data),
    .mem_rd_data        (bin_rd_data),
    .fail               (port_fail[2])
  );

  // ===========================================================================
  // FFT and its work memory's test
  // ===========================================================================

  wire [31:0] work_test_data;
  wire [31:0] work_data;

  fde_fft u_fft (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .adv         (adv),
    .start       (fft_start),
    .zero_old    (fft_zero_old),
    .half        (fft_half),
    .out_exp     (out_exp),
    .osb_rd_en   (fft_rd_en),
    .osb_rd_addr (fft_rd_addr),
    .osb_rd_data (buf_rd_data),
    .early_words (early_words),
    .bin_wr_en   (fft_wr_en),
    .bin_wr_addr (fft_wr_addr),
    .bin_wr_data (fft_wr_data),
    .blk_exp     (fft_blk_exp),
    .sat_pulse   (fft_sat_pulse),
    .bist_clk    (bist_clk),
    .bist_en     (bist_en),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (work_test_data),
    .work_data   (work_data)
  );

  fde_mbist_port #(
    .WIDTH (32),
    .LOCAL (0)
  ) u_work_test (
    .clk                (bist_clk),
    .rst_n              (core_rst_n),
    .clear              (bist_clear),
    .background         (pattern_background_q),
    .value              (pattern_value_q),
    .compare_background (compare_background_q),
    .compare_value      (compare_value_q),
    .compare            (bist_compare),
    .mem_data           (work_test_data),
    .mem_rd_data        (work_data),
    .fail               (port_fail[1])
  );

  // ===========================================================================
  // Bin MAC
  // ===========================================================================

  fde_binmac u_binmac (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .adv         (adv),
    .mac_pass    (mac_pass),
    .mac_issue   (mac_issue),
    .mac_bin     (mac_bin),
    .mem_rd_data (bin_rd_data),
    .pilot       (pilot),
    .weight      (weight),
    .mu          (mu),
    .w_exp       (w_exp),
    .mac_wr      (mac_wr),
    .mac_wr_bin  (mac_wr_bin),
    .mac_wr_data (mac_wr_data),
    .res_word    (res_word),
    .prod_word   (prod_word),
    .prod_valid  (prod_valid)
  );

endmodule
