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
  output        sat_pulse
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

  mem_2p256x32 u_osb_mem (
    .wr_clk  (clk_radio),
    .wr_en   (buf_wr_en),
    .wr_addr (buf_wr_addr),
    .wr_data (buf_wr_data),
    .rd_clk  (clk_core),
    .rd_en   (buf_rd_en),
    .rd_addr (buf_rd_addr),
    .rd_data (buf_rd_data),
    .scan_en (scan_en)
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
    .sat_pulse       (sat_pulse)
  );

  mem_1p256x64 u_bin_mem (
    .clk     (clk_core),
    .en      (bin_en),
    .wr      (bin_wr),
    .addr    (bin_addr),
    .wr_data (bin_wr_data),
    .wr_mask (bin_wr_mask),
    .rd_data (bin_rd_data),
    .scan_en (scan_en)
  );

  // ===========================================================================
  // FFT
  // ===========================================================================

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
    .sat_pulse   (fft_sat_pulse)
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
