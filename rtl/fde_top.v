// ===========================================================================
// fde_top.v  FDE equalizer top level
// ===========================================================================

module fde_top #(
  parameter SOLVER_LANES = 1
) (
  input         clk_core,
  input         clk_radio,
  input         clk_reg,
  input         rst_core_n,
  input         rst_radio_n,
  input         rst_reg_n,

  // samples
  input         smp0_valid,
  input  [23:0] smp0_data,
  input         smp1_valid,
  input  [23:0] smp1_data,
  input         smp2_valid,
  input  [23:0] smp2_data,
  input         smp3_valid,
  input  [23:0] smp3_data,

  // pilot spectrum
  input         pil_valid,
  input  [31:0] pil_data,
  output        pil_ready,

  // combined spectrum
  output        out_valid,
  output [35:0] out_data,
  output [7:0]  out_bin,
  input         out_ready,

  // register port
  input         reg_req,
  input         reg_write,
  input  [7:0]  reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,

  // test
  input         scan_en,
  input         scan_mode,
  input  [37:0] scan_in,
  output [37:0] scan_out
);

  // ===========================================================================
  // Reset synchronizers
  // ===========================================================================

  wire core_rst_n;
  wire radio_rst_n;
  wire reg_rst_n;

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

  reset_sync u_reg_reset (
    .clk        (clk_reg),
    .rst_n      (rst_reg_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (reg_rst_n)
  );

  // ===========================================================================
  // Capture enable on clk_radio
  // ===========================================================================

  // The synchronizer releases on the second edge that samples the reset
  // high, and four more stages raise cap_en on the sixth edge after that
  // first one, when every branch's own synchronizer has released.
  reg [3:0] cap_delay_q;
  reg       cap_en_q;

  always @(posedge clk_radio or negedge radio_rst_n) begin
    if (!radio_rst_n) begin
      cap_delay_q <= 4'd0;
      cap_en_q    <= 1'b0;
    end else begin
      cap_delay_q <= {cap_delay_q[2:0], 1'b1};
      cap_en_q    <= cap_delay_q[3];
    end
  end

  // Radio side running, seen on clk_core
  wire radio_active;

  sync_2ff #(
    .WIDTH (1)
  ) u_radio_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (cap_en_q),
    .q     (radio_active)
  );

  // ===========================================================================
  // Register port
  // ===========================================================================

  wire        ctrl_enable;
  wire        arm_pulse;
  wire [15:0] arm_start;
  wire [15:0] config_word;
  wire [15:0] dload;
  wire [15:0] pfloor;
  wire [2:0]  status_clear;
  wire        skip_clear;
  wire [2:0]  status_flags;
  wire        armed;
  wire        running;
  wire        init_done;
  wire [15:0] block_count;
  wire [15:0] skip_count;
  reg  [15:0] block_exp_q;
  reg  [3:0]  sat_pulse_q;
  wire        mbist_start;
  wire        mbist_check;
  wire        mbist_refused;
  wire        mbist_running;
  wire        mbist_done;
  wire        mbist_check_last;
  wire [17:0] mbist_fail;

  fde_regs u_regs (
    .clk_reg          (clk_reg),
    .rst_reg_n        (reg_rst_n),
    .clk_core         (clk_core),
    .rst_core_n       (core_rst_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .ctrl_enable      (ctrl_enable),
    .arm_pulse        (arm_pulse),
    .arm_start        (arm_start),
    .config_word      (config_word),
    .dload            (dload),
    .pfloor           (pfloor),
    .status_clear     (status_clear),
    .skip_clear       (skip_clear),
    .status_flags     (status_flags),
    .armed            (armed),
    .running          (running),
    .init_done        (init_done),
    .block_count      (block_count),
    .skip_count       (skip_count),
    .block_exp        (block_exp_q),
    .sat_pulse        (sat_pulse_q),
    .mbist_start      (mbist_start),
    .mbist_check      (mbist_check),
    .mbist_refused    (mbist_refused),
    .mbist_running    (mbist_running),
    .mbist_done       (mbist_done),
    .mbist_check_last (mbist_check_last),
    .mbist_fail       (mbist_fail)
  );

  // ===========================================================================
  // Branch buses
  // ===========================================================================

  wire         adv_early;
  wire         start_early;
  wire         zero_old_early;
  wire         half_early;
  wire [3:0]   cfg_out_exp;
  wire [2:0]   cfg_mu;
  wire [3:0]   cfg_w_exp;
  wire [31:0]  pil_word;
  wire [127:0] wgt_word;
  wire         est_req;
  wire [7:0]   est_bin;

  wire [127:0] res_word;
  wire [127:0] prod_word;
  wire [3:0]   prod_valid;
  wire [127:0] est_word;
  wire [31:0]  blk_count;
  wire [3:0]   radio_idle;
  wire [3:0]   branch_init_done;
  wire [15:0]  blk_exp;
  wire [3:0]   sat_pulse;
  wire [23:0]  branch_scan_out;
  wire         branch_mbist_start;
  wire         branch_mbist_check;
  wire [3:0]   branch_mbist_busy;
  wire [11:0]  branch_mbist_fail;

  fde_branch u_branch0 (
    .clk_core     (clk_core),
    .clk_radio    (clk_radio),
    .rst_core_n   (rst_core_n),
    .rst_radio_n  (rst_radio_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[5:0]),
    .scan_out     (branch_scan_out[5:0]),
    .smp_valid    (smp0_valid),
    .smp_data     (smp0_data),
    .cap_en       (cap_en_q),
    .cfg_out_exp  (cfg_out_exp),
    .cfg_mu       (cfg_mu),
    .cfg_w_exp    (cfg_w_exp),
    .adv_in       (adv_early),
    .blk_start    (start_early),
    .blk_zero_old (zero_old_early),
    .blk_half     (half_early),
    .est_req      (est_req),
    .est_bin      (est_bin),
    .pil_word     (pil_word),
    .wgt_word     (wgt_word[31:0]),
    .res_word     (res_word[31:0]),
    .prod_word    (prod_word[31:0]),
    .prod_valid   (prod_valid[0]),
    .est_word     (est_word[31:0]),
    .blk_count    (blk_count[7:0]),
    .radio_idle   (radio_idle[0]),
    .init_done    (branch_init_done[0]),
    .blk_exp      (blk_exp[3:0]),
    .sat_pulse    (sat_pulse[0]),
    .mbist_start  (branch_mbist_start),
    .mbist_check  (branch_mbist_check),
    .mbist_busy   (branch_mbist_busy[0]),
    .mbist_fail   (branch_mbist_fail[2:0])
  );

  fde_branch u_branch1 (
    .clk_core     (clk_core),
    .clk_radio    (clk_radio),
    .rst_core_n   (rst_core_n),
    .rst_radio_n  (rst_radio_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[11:6]),
    .scan_out     (branch_scan_out[11:6]),
    .smp_valid    (smp1_valid),
    .smp_data     (smp1_data),
    .cap_en       (cap_en_q),
    .cfg_out_exp  (cfg_out_exp),
    .cfg_mu       (cfg_mu),
    .cfg_w_exp    (cfg_w_exp),
    .adv_in       (adv_early),
    .blk_start    (start_early),
    .blk_zero_old (zero_old_early),
    .blk_half     (half_early),
    .est_req      (est_req),
    .est_bin      (est_bin),
    .pil_word     (pil_word),
    .wgt_word     (wgt_word[63:32]),
    .res_word     (res_word[63:32]),
    .prod_word    (prod_word[63:32]),
    .prod_valid   (prod_valid[1]),
    .est_word     (est_word[63:32]),
    .blk_count    (blk_count[15:8]),
    .radio_idle   (radio_idle[1]),
    .init_done    (branch_init_done[1]),
    .blk_exp      (blk_exp[7:4]),
    .sat_pulse    (sat_pulse[1]),
    .mbist_start  (branch_mbist_start),
    .mbist_check  (branch_mbist_check),
    .mbist_busy   (branch_mbist_busy[1]),
    .mbist_fail   (branch_mbist_fail[5:3])
  );

  fde_branch u_branch2 (
    .clk_core     (clk_core),
    .clk_radio    (clk_radio),
    .rst_core_n   (rst_core_n),
    .rst_radio_n  (rst_radio_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[17:12]),
    .scan_out     (branch_scan_out[17:12]),
    .smp_valid    (smp2_valid),
    .smp_data     (smp2_data),
    .cap_en       (cap_en_q),
    .cfg_out_exp  (cfg_out_exp),
    .cfg_mu       (cfg_mu),
    .cfg_w_exp    (cfg_w_exp),
    .adv_in       (adv_early),
    .blk_start    (start_early),
    .blk_zero_old (zero_old_early),
    .blk_half     (half_early),
    .est_req      (est_req),
    .est_bin      (est_bin),
    .pil_word     (pil_word),
    .wgt_word     (wgt_word[95:64]),
    .res_word     (res_word[95:64]),
    .prod_word    (prod_word[95:64]),
    .prod_valid   (prod_valid[2]),
    .est_word     (est_word[95:64]),
    .blk_count    (blk_count[23:16]),
    .radio_idle   (radio_idle[2]),
    .init_done    (branch_init_done[2]),
    .blk_exp      (blk_exp[11:8]),
    .sat_pulse    (sat_pulse[2]),
    .mbist_start  (branch_mbist_start),
    .mbist_check  (branch_mbist_check),
    .mbist_busy   (branch_mbist_busy[2]),
    .mbist_fail   (branch_mbist_fail[8:6])
  );

  fde_branch u_branch3 (
    .clk_core     (clk_core),
    .clk_radio    (clk_radio),
    .rst_core_n   (rst_core_n),
    .rst_radio_n  (rst_radio_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[23:18]),
    .scan_out     (branch_scan_out[23:18]),
    .smp_valid    (smp3_valid),
    .smp_data     (smp3_data),
    .cap_en       (cap_en_q),
    .cfg_out_exp  (cfg_out_exp),
    .cfg_mu       (cfg_mu),
    .cfg_w_exp    (cfg_w_exp),
    .adv_in       (adv_early),
    .blk_start    (start_early),
    .blk_zero_old (zero_old_early),
    .blk_half     (half_early),
    .est_req      (est_req),
    .est_bin      (est_bin),
    .pil_word     (pil_word),
    .wgt_word     (wgt_word[127:96]),
    .res_word     (res_word[127:96]),
    .prod_word    (prod_word[127:96]),
    .prod_valid   (prod_valid[3]),
    .est_word     (est_word[127:96]),
    .blk_count    (blk_count[31:24]),
    .radio_idle   (radio_idle[3]),
    .init_done    (branch_init_done[3]),
    .blk_exp      (blk_exp[15:12]),
    .sat_pulse    (sat_pulse[3]),
    .mbist_start  (branch_mbist_start),
    .mbist_check  (branch_mbist_check),
    .mbist_busy   (branch_mbist_busy[3]),
    .mbist_fail   (branch_mbist_fail[11:9])
  );

  // The top's own chains 24 to 37 are stitched after placement
  wire unused_scan;

  assign unused_scan = &{1'b0, scan_in[37:24]};
  assign scan_out    = {14'd0, branch_scan_out};

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  wire         adv;
  wire         blk_start;
  wire [2:0]   cfg_nu;
  wire [15:0]  cfg_dload;
  wire [15:0]  cfg_pfloor;
  wire [1:0]   refresh;
  wire         block_gate;

  wire [3:0]   pil_count;
  wire         pil_in_valid;
  wire [31:0]  pil_head;
  wire         pil_pop;
  wire         pil_flush;
  wire         pil_accept;

  wire         wgt_rd_en;
  wire [7:0]   wgt_rd_bin;
  wire [127:0] wgt_rd_data;

  wire [2:0]   out_count;
  wire         sum_valid;
  wire [35:0]  sum_data;
  wire [7:0]   sum_bin;
  wire         product_window;

  wire         zero_en;
  wire [7:0]   zero_addr;
  wire         test_hold;
  wire         test_zero;

  wire         cov_rd_en;
  wire [7:0]   cov_rd_bin;
  wire [255:0] cov_rd_data;
  wire         cov_en;
  wire         cov_wr;
  wire [7:0]   cov_addr;
  wire [255:0] cov_wr_data;
  wire         w_wr_en;
  wire [7:0]   w_wr_bin;
  wire [127:0] w_wr_data;

  fde_seq u_seq (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .ctrl_enable       (ctrl_enable),
    .arm_pulse         (arm_pulse),
    .arm_start         (arm_start),
    .config_word       (config_word),
    .dload             (dload),
    .pfloor            (pfloor),
    .status_clear      (status_clear),
    .skip_clear        (skip_clear),
    .status_flags      (status_flags),
    .armed             (armed),
    .running           (running),
    .init_done         (init_done),
    .block_count       (block_count),
    .skip_count        (skip_count),
    .branch_blk_count  (blk_count),
    .branch_init_done  (branch_init_done),
    .branch_radio_idle (radio_idle),
    .radio_active      (radio_active),
    .adv_early         (adv_early),
    .start_early       (start_early),
    .zero_old_early    (zero_old_early),
    .half_early        (half_early),
    .cfg_out_exp       (cfg_out_exp),
    .cfg_mu            (cfg_mu),
    .cfg_w_exp         (cfg_w_exp),
    .adv               (adv),
    .blk_start         (blk_start),
    .cfg_nu            (cfg_nu),
    .cfg_dload         (cfg_dload),
    .cfg_pfloor        (cfg_pfloor),
    .refresh           (refresh),
    .block_gate        (block_gate),
    .pil_count         (pil_count),
    .pil_in_valid      (pil_in_valid),
    .pil_head          (pil_head),
    .pil_pop           (pil_pop),
    .pil_flush         (pil_flush),
    .pil_accept        (pil_accept),
    .pil_word          (pil_word),
    .wgt_rd_en         (wgt_rd_en),
    .wgt_rd_bin        (wgt_rd_bin),
    .wgt_rd_data       (wgt_rd_data),
    .wgt_word          (wgt_word),
    .out_count         (out_count),
    .sum_valid         (sum_valid),
    .product_window    (product_window),
    .zero_en           (zero_en),
    .zero_addr         (zero_addr),
    .solver_wr_en      (w_wr_en),
    .cov_en            (cov_en),
    .test_hold         (test_hold),
    .test_zero         (test_zero)
  );

  // ===========================================================================
  // Pilot queue, combiner and output queue
  // ===========================================================================

  fde_pilq u_pilq (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .pil_valid (pil_valid),
    .pil_data  (pil_data),
    .pil_ready (pil_ready),
    .accept    (pil_accept),
    .flush     (pil_flush),
    .pop       (pil_pop),
    .head      (pil_head),
    .count     (pil_count),
    .in_valid  (pil_in_valid)
  );

  fde_combine u_combine (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .window     (product_window),
    .prod_valid (prod_valid),
    .prod_word  (prod_word),
    .sum_valid  (sum_valid),
    .sum_data   (sum_data),
    .sum_bin    (sum_bin)
  );

  fde_outq u_outq (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .window    (product_window),
    .in_valid  (sum_valid),
    .in_data   (sum_data),
    .in_bin    (sum_bin),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_bin   (out_bin),
    .out_ready (out_ready),
    .count     (out_count)
  );

  // ===========================================================================
  // Branch result registers
  // ===========================================================================

  reg          input_gate_en_q;
  wire         input_gclk;
  reg  [127:0] residual_q;
  reg  [127:0] est_data_q;

  // The gate is open during reset, so every register behind it also
  // takes its reset value at a clock edge.
  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      input_gate_en_q <= 1'b1;
    end else begin
      input_gate_en_q <= block_gate;
    end
  end

  clock_gate u_input_gate (
    .clk     (clk_core),
    .en      (input_gate_en_q),
    .test_en (scan_en),
    .gclk    (input_gclk)
  );

  // Residuals and estimates move with the schedule
  always @(posedge input_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      residual_q <= 128'd0;
      est_data_q <= 128'd0;
    end else if (adv) begin
      residual_q <= res_word;
      est_data_q <= est_word;
    end
  end

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      block_exp_q <= 16'd0;
      sat_pulse_q <= 4'd0;
    end else begin
      block_exp_q <= blk_exp;
      sat_pulse_q <= sat_pulse;
    end
  end

  // ===========================================================================
  // Memory self-test controller
  // ===========================================================================

  reg  [3:0]  branch_busy_q;
  reg  [11:0] branch_fail_q;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      branch_busy_q <= 4'd0;
      branch_fail_q <= 12'd0;
    end else begin
      branch_busy_q <= branch_mbist_busy;
      branch_fail_q <= branch_mbist_fail;
    end
  end

  // A start is taken only while the equalizer is disabled, idle and not
  // armed, and its memories are zeroed
  wire        test_allow;
  wire        bist_clk;
  wire        bist_en;
  wire        bist_clear;
  wire        bist_write;
  wire        bist_read;
  wire [7:0]  bist_addr;
  wire [2:0]  bist_background;
  wire        bist_value;
  wire        bist_compare;
  wire [5:0]  port_fail;

  assign test_allow = !ctrl_enable && !running && init_done && !armed;

  fde_mbist #(
    .MEMORIES  (18),
    .TOP_LEVEL (1)
  ) u_mbist (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .start              (mbist_start),
    .check              (mbist_check),
    .allow              (test_allow),
    .refused            (mbist_refused),
    .hold               (test_hold),
    .level_start        (branch_mbist_start),
    .level_check        (branch_mbist_check),
    .levels_busy        (|branch_busy_q),
    .bist_clk           (bist_clk),
    .bist_en            (bist_en),
    .clear              (bist_clear),
    .write              (bist_write),
    .read               (bist_read),
    .addr               (bist_addr),
    .background         (bist_background),
    .value              (bist_value),
    .compare            (bist_compare),
    .port_fail          ({port_fail, branch_fail_q}),
    .busy               (),
    .zero_start         (test_zero),
    .running            (mbist_running),
    .done               (mbist_done),
    .check_last         (mbist_check_last),
    .fail               (mbist_fail)
  );

  // ===========================================================================
  // Covariance accumulator and solver
  // ===========================================================================

  fde_covacc u_covacc (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .adv         (adv),
    .blk_start   (blk_start),
    .nu          (cfg_nu),
    .residual    (residual_q),
    .cov_en      (cov_en),
    .cov_wr      (cov_wr),
    .cov_addr    (cov_addr),
    .cov_wr_data (cov_wr_data),
    .cov_rd_data (cov_rd_data)
  );

  fde_solver #(
    .LANES (SOLVER_LANES)
  ) u_solver (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .adv         (adv),
    .blk_start   (blk_start),
    .refresh     (refresh),
    .dload       (cfg_dload),
    .pfloor      (cfg_pfloor),
    .w_exp       (cfg_w_exp),
    .cov_rd_en   (cov_rd_en),
    .cov_rd_bin  (cov_rd_bin),
    .cov_rd_data (cov_rd_data),
    .est_req     (est_req),
    .est_bin     (est_bin),
    .est_data    (est_data_q),
    .w_wr_en     (w_wr_en),
    .w_wr_bin    (w_wr_bin),
    .w_wr_data   (w_wr_data)
  );

  // ===========================================================================
  // Covariance memories: accumulator, solver and zeroing by phase
  // ===========================================================================

  wire        cov_acc_access;
  wire        cov_solver_access;
  wire        cov_mem_en;
  wire        cov_mem_wr;
  wire [7:0]  cov_mem_addr;
  wire [63:0] cov_mem_mask;

  assign cov_acc_access    = cov_en && adv;
  assign cov_solver_access = cov_rd_en && adv;
  assign cov_mem_en        = zero_en || cov_acc_access || cov_solver_access;
  assign cov_mem_wr        = zero_en || (cov_acc_access && cov_wr);
  assign cov_mem_addr      = zero_en ? zero_addr : (cov_en ? cov_addr : cov_rd_bin);
  assign cov_mem_mask      = {64{1'b1}};

  wire [63:0] cov_zero_mask;

  assign cov_zero_mask = zero_en ? 64'd0 : {64{1'b1}};

  wire [255:0] cov_test_data;

  mem_1p256x64 u_cov0 (
    .clk        (clk_core),
    .en         (cov_mem_en),
    .wr         (cov_mem_wr),
    .addr       (cov_mem_addr),
    .wr_data    (cov_wr_data[63:0] & cov_zero_mask),
    .wr_mask    (cov_mem_mask),
    .rd_data    (cov_rd_data[63:0]),
    .scan_en    (scan_en),
    .bist_clk   (bist_clk),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (cov_test_data[63:0])
  );

  // The compares reduce four bits before their register here, since the
  // top's read data reach them late over the strip's wires
  fde_mbist_port #(
    .WIDTH (64),
    .GROUP (4)
  ) u_cov0_test (
    .clk                (bist_clk),
    .rst_n              (core_rst_n),
    .clear              (bist_clear),
    .background         (bist_background),
    .value              (bist_value),
    .compare_background (3'd0),
    .compare_value      (1'b0),
    .compare            (bist_compare),
    .mem_data           (cov_test_data[63:0]),
    .mem_rd_data        (cov_rd_data[63:0]),
    .fail               (port_fail[0])
  );

  mem_1p256x64 u_cov1 (
    .clk        (clk_core),
    .en         (cov_mem_en),
    .wr         (cov_mem_wr),
    .addr       (cov_mem_addr),
    .wr_data    (cov_wr_data[127:64] & cov_zero_mask),
    .wr_mask    (cov_mem_mask),
    .rd_data    (cov_rd_data[127:64]),
    .scan_en    (scan_en),
    .bist_clk   (bist_clk),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (cov_test_data[127:64])
  );

  fde_mbist_port #(
    .WIDTH (64),
    .GROUP (4)
  ) u_cov1_test (
    .clk                (bist_clk),
    .rst_n              (core_rst_n),
    .clear              (bist_clear),
    .background         (bist_background),
    .value              (bist_value),
    .compare_background (3'd0),
    .compare_value      (1'b0),
    .compare            (bist_compare),
    .mem_data           (cov_test_data[127:64]),
    .mem_rd_data        (cov_rd_data[127:64]),
    .fail               (port_fail[1])
  );

  mem_1p256x64 u_cov2 (
    .clk        (clk_core),
    .en         (cov_mem_en),
    .wr         (cov_mem_wr),
    .addr       (cov_mem_addr),
    .wr_data    (cov_wr_data[191:128] & cov_zero_mask),
    .wr_mask    (cov_mem_mask),
    .rd_data    (cov_rd_data[191:128]),
    .scan_en    (scan_en),
    .bist_clk   (bist_clk),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (cov_test_data[191:128])
  );

  fde_mbist_port #(
    .WIDTH (64),
    .GROUP (4)
  ) u_cov2_test (
    .clk                (bist_clk),
    .rst_n              (core_rst_n),
    .clear              (bist_clear),
    .background         (bist_background),
    .value              (bist_value),
    .compare_background (3'd0),
    .compare_value      (1'b0),
    .compare            (bist_compare),
    .mem_data           (cov_test_data[191:128]),
    .mem_rd_data        (cov_rd_data[191:128]),
    .fail               (port_fail[2])
  );

  mem_1p256x64 u_cov3 (
    .clk        (clk_core),
    .en         (cov_mem_en),
    .wr         (cov_mem_wr),
    .addr       (cov_mem_addr),
    .wr_data    (cov_wr_data[255:192] & cov_zero_mask),
    .wr_mask    (cov_mem_mask),
    .rd_data    (cov_rd_data[255:192]),
    .scan_en    (scan_en),
    .bist_clk   (bist_clk),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (cov_test_data[255:192])
  );

  fde_mbist_port #(
    .WIDTH (64),
    .GROUP (4)
  ) u_cov3_test (
    .clk                (bist_clk),
    .rst_n              (core_rst_n),
    .clear              (bist_clear),
    .background         (bist_background),
    .value              (bist_value),
    .compare_background (3'd0),
    .compare_value      (1'b0),
    .compare            (bist_compare),
    .mem_data           (cov_test_data[255:192]),
    .mem_rd_data        (cov_rd_data[255:192]),
    .fail               (port_fail[3])
  );

  // ===========================================================================
  // Weight memories: MAC read, solver write and zeroing by phase
  // ===========================================================================

  wire        wgt_write;
  wire        wgt_mem_en;
  wire        wgt_mem_wr;
  wire [7:0]  wgt_mem_addr;
  wire [63:0] wgt_mem_mask;

  assign wgt_write    = w_wr_en && adv;
  assign wgt_mem_en   = zero_en || wgt_rd_en || wgt_write;
  assign wgt_mem_wr   = zero_en || wgt_write;
  assign wgt_mem_addr = zero_en ? zero_addr : (w_wr_en ? w_wr_bin : wgt_rd_bin);
  assign wgt_mem_mask = {64{1'b1}};

  wire [63:0] wgt_zero_mask;

  assign wgt_zero_mask = zero_en ? 64'd0 : {64{1'b1}};

  wire [127:0] wgt_test_data;

  mem_1p256x64 u_wgt0 (
    .clk        (clk_core),
    .en         (wgt_mem_en),
    .wr         (wgt_mem_wr),
    .addr       (wgt_mem_addr),
    .wr_data    (w_wr_data[63:0] & wgt_zero_mask),
    .wr_mask    (wgt_mem_mask),
    .rd_data    (wgt_rd_data[63:0]),
    .scan_en    (scan_en),
    .bist_clk   (bist_clk),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (wgt_test_data[63:0])
  );

  fde_mbist_port #(
    .WIDTH (64),
    .GROUP (4)
  ) u_wgt0_test (
    .clk                (bist_clk),
    .rst_n              (core_rst_n),
    .clear              (bist_clear),
    .background         (bist_background),
    .value              (bist_value),
    .compare_background (3'd0),
    .compare_value      (1'b0),
    .compare            (bist_compare),
    .mem_data           (wgt_test_data[63:0]),
    .mem_rd_data        (wgt_rd_data[63:0]),
    .fail               (port_fail[4])
  );

  mem_1p256x64 u_wgt1 (
    .clk        (clk_core),
    .en         (wgt_mem_en),
    .wr         (wgt_mem_wr),
    .addr       (wgt_mem_addr),
    .wr_data    (w_wr_data[127:64] & wgt_zero_mask),
    .wr_mask    (wgt_mem_mask),
    .rd_data    (wgt_rd_data[127:64]),
    .scan_en    (scan_en),
    .bist_clk   (bist_clk),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (wgt_test_data[127:64])
  );

  fde_mbist_port #(
    .WIDTH (64),
    .GROUP (4)
  ) u_wgt1_test (
    .clk                (bist_clk),
    .rst_n              (core_rst_n),
    .clear              (bist_clear),
    .background         (bist_background),
    .value              (bist_value),
    .compare_background (3'd0),
    .compare_value      (1'b0),
    .compare            (bist_compare),
    .mem_data           (wgt_test_data[127:64]),
    .mem_rd_data        (wgt_rd_data[127:64]),
    .fail               (port_fail[5])
  );

  // Fixed phases keep the ports apart
  always @(posedge clk_core or negedge core_rst_n) begin
    if (core_rst_n) begin
      if (adv) begin
        assert (!(cov_en && cov_rd_en));
        assert (!(wgt_rd_en && w_wr_en));
      end
      if (zero_en) begin
        assert (!cov_en && !cov_rd_en && !w_wr_en && !wgt_rd_en);
      end
    end
  end

endmodule
