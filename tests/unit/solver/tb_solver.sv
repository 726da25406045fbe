// ===========================================================================
// tb_solver.sv  Solver unit bench, memories and advance holds
// ===========================================================================

`timescale 1ns / 1ps

module tb_solver;

  parameter LANES       = 1;
  parameter MAX_BLOCKS  = 64;

  localparam BLOCK_CYCLES = 4472;

  // ===========================================================================
  // Clock, reset and stimulus state
  // ===========================================================================

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          adv = 1'b0;
  reg          blk_start = 1'b0;
  reg  [1:0]   refresh = 2'd0;
  reg  [15:0]  dload = 16'd64;
  reg  [15:0]  pfloor = 16'd16;
  reg  [3:0]   w_exp = 4'd12;
  reg  [255:0] cov_rd_data = 256'd0;
  reg  [127:0] est_data = 128'd0;

  wire         cov_rd_en;
  wire [7:0]   cov_rd_bin;
  wire         est_req;
  wire [7:0]   est_bin;
  wire         w_wr_en;
  wire [7:0]   w_wr_bin;
  wire [127:0] w_wr_data;

  always #5 clk = !clk;

  fde_solver #(.LANES(LANES)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .adv         (adv),
    .blk_start   (blk_start),
    .refresh     (refresh),
    .dload       (dload),
    .pfloor      (pfloor),
    .w_exp       (w_exp),
    .cov_rd_en   (cov_rd_en),
    .cov_rd_bin  (cov_rd_bin),
    .cov_rd_data (cov_rd_data),
    .est_req     (est_req),
    .est_bin     (est_bin),
    .est_data    (est_data),
    .w_wr_en     (w_wr_en),
    .w_wr_bin    (w_wr_bin),
    .w_wr_data   (w_wr_data)
  );

  // ===========================================================================
  // Vectors
  // ===========================================================================

  reg  [35:0]  config_mem     [0:MAX_BLOCKS-1];
  reg  [255:0] covariance_mem [0:MAX_BLOCKS*256-1];
  reg  [127:0] estimate_mem   [0:MAX_BLOCKS*256-1];

  string       vector_dir;
  string       log_name;
  integer      blocks;
  integer      hold_percent;
  integer      reset_percent;
  integer      seed;
  integer      log_file;
  integer      block;
  integer      advance;
  integer      errors = 0;
  reg          running = 1'b0;

  // ===========================================================================
  // Covariance memory: data one cycle after a read, held until the next
  // ===========================================================================

  // The accumulator's own reads (phase 3 of the MAC pass) are imitated with
  // unrelated data, to show that the solver's capture does not depend on
  // the memory output beyond its own cycles.
  wire         covacc_read;

  assign covacc_read = running && adv && (advance >= 2171) && (advance < 2171 + 8 * 256) && ((advance - 2171) % 8 == 0);

  always @(posedge clk) begin
    if (cov_rd_en) begin
      cov_rd_data <= covariance_mem[block * 256 + cov_rd_bin];
      $fwrite(log_file, "R %0d %0d %0d\n", block, advance, cov_rd_bin);
    end else if (covacc_read) begin
      cov_rd_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    if (cov_rd_en && covacc_read) begin
      errors = errors + 1;
      $display("ERROR: solver read meets accumulator read at %0d", advance);
    end
  end

  // ===========================================================================
  // Estimate path: est_req in t - 1, data in the top register in t + 3
  // ===========================================================================

  always @(posedge clk) begin
    if (adv) begin
      advance <= advance + 1;
    end
  end

  reg  [8:0]   est_pipe [0:2];
  integer      stage;

  initial begin
    for (stage = 0; stage < 3; stage = stage + 1) begin
      est_pipe[stage] = 9'd0;
    end
  end

  always @(posedge clk) begin
    if (adv) begin
      est_pipe[0] <= {est_req, est_bin};
      est_pipe[1] <= est_pipe[0];
      est_pipe[2] <= est_pipe[1];
      if (est_pipe[2][8]) begin
        est_data <= estimate_mem[block * 256 + est_pipe[2][7:0]];
      end else begin
        est_data <= {$urandom, $urandom, $urandom, $urandom};
      end
      if (est_req && running) begin
        $fwrite(log_file, "H %0d %0d %0d\n", block, advance + 1, est_bin);
      end
    end
  end

  // ===========================================================================
  // Weight writes
  // ===========================================================================

  always @(posedge clk) begin
    if (w_wr_en) begin
      $fwrite(log_file, "W %0d %0d %0d %032x\n", block, advance, w_wr_bin, w_wr_data);
    end
    if (rst_n && !adv && (cov_rd_en || w_wr_en)) begin
      errors = errors + 1;
      $display("ERROR: memory enable in a held cycle");
    end
    if (rst_n && $isunknown({cov_rd_en, cov_rd_bin, est_req, est_bin, w_wr_en, w_wr_bin})) begin
      errors = errors + 1;
      $display("ERROR: unknown control output");
    end
  end

  // ===========================================================================
  // Block sequence
  // ===========================================================================

  task automatic step_cycle;
    begin
      adv <= (($urandom % 100) >= hold_percent);
      @(posedge clk);
      #1;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = ".";
    if (!$value$plusargs("log=%s", log_name)) log_name = "events.log";
    if (!$value$plusargs("blocks=%d", blocks)) blocks = 4;
    if (!$value$plusargs("hold=%d", hold_percent)) hold_percent = 20;
    if (!$value$plusargs("reset=%d", reset_percent)) reset_percent = 25;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh({vector_dir, "/config.hex"}, config_mem);
    $readmemh({vector_dir, "/covariance.hex"}, covariance_mem);
    $readmemh({vector_dir, "/estimate.hex"}, estimate_mem);
    log_file = $fopen(log_name, "w");

    block = 0;
    advance = 0;
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #1;

    for (block = 0; block < blocks; block = block + 1) begin
      dload   <= config_mem[block][35:20];
      pfloor  <= config_mem[block][19:4];
      w_exp   <= config_mem[block][3:0];
      refresh <= block[1:0];
      repeat ($urandom % 20) step_cycle();

      // core reset between blocks, which must leave no trace
      if (($urandom % 100) < reset_percent) begin
        rst_n = 1'b0;
        repeat (2) step_cycle();
        rst_n = 1'b1;
        repeat ($urandom % 4) step_cycle();
      end

      // block start in an advance cycle
      advance   = 0;
      blk_start <= 1'b1;
      adv       <= 1'b1;
      running   <= 1'b1;
      @(posedge clk);
      #1;
      blk_start <= 1'b0;
      while (advance < BLOCK_CYCLES) begin
        step_cycle();
      end
      running <= 1'b0;
    end

    $fwrite(log_file, "E %0d\n", errors);
    $fclose(log_file);
    $finish;
  end

endmodule
