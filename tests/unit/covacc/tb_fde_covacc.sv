// ===========================================================================
// tb_fde_covacc.sv  Unit bench of the covariance accumulator
// ===========================================================================

`timescale 1ns / 1ps

module tb_fde_covacc;

  localparam integer BLOCKS     = 12;
  localparam integer MAC_START  = 2150;
  localparam integer BLOCK_DONE = 4472;

  // ===========================================================================
  // Vectors
  // ===========================================================================

  reg [255:0] cov_init [0:255];
  reg [127:0] residual_vector [0:BLOCKS * 256 - 1];
  reg [255:0] expected_vector [0:BLOCKS * 256 - 1];
  reg [3:0]   nu_vector [0:BLOCKS - 1];
  reg [3:0]   reset_vector [0:BLOCKS - 1];
  reg [1023:0] vector_dir;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $fatal(1, "no +vectors= folder");
    end
    $readmemh({vector_dir, "/cov_init.hex"}, cov_init);
    $readmemh({vector_dir, "/residual.hex"}, residual_vector);
    $readmemh({vector_dir, "/expected.hex"}, expected_vector);
    $readmemh({vector_dir, "/nu.hex"}, nu_vector);
    $readmemh({vector_dir, "/reset.hex"}, reset_vector);
  end

  // ===========================================================================
  // Device
  // ===========================================================================

  reg          clk;
  reg          rst_n;
  reg          adv;
  reg          blk_start;
  reg  [2:0]   nu;
  reg  [127:0] residual;
  wire         cov_en;
  wire         cov_wr;
  wire [7:0]   cov_addr;
  wire [255:0] cov_wr_data;
  reg  [255:0] cov_rd_data;

  fde_covacc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .adv         (adv),
    .blk_start   (blk_start),
    .nu          (nu),
    .residual    (residual),
    .cov_en      (cov_en),
    .cov_wr      (cov_wr),
    .cov_addr    (cov_addr),
    .cov_wr_data (cov_wr_data),
    .cov_rd_data (cov_rd_data)
  );

  initial clk = 1'b0;
  always #3.6169 clk = ~clk;

  // ===========================================================================
  // Covariance memory, shared with random solver reads
  // ===========================================================================

  reg [255:0] memory [0:255];
  integer     index;
  integer     solver_reads;
  reg         solver_read;
  reg [7:0]   solver_addr;

  initial begin
    #0.1;
    for (index = 0; index < 256; index = index + 1) begin
      memory[index] = cov_init[index];
    end
  end

  // One-cycle registered read as in the wrapper; the solver reads in the
  // phases the accumulator leaves free
  always @(posedge clk) begin
    if (cov_en && cov_wr) begin
      memory[cov_addr] <= cov_wr_data;
    end else if (cov_en) begin
      cov_rd_data <= memory[cov_addr];
    end else if (solver_read) begin
      cov_rd_data <= memory[solver_addr];
      solver_reads <= solver_reads + 1;
    end
  end

  // ===========================================================================
  // Schedule driver
  // ===========================================================================

  integer block;
  integer advance;
  integer block_length;
  integer hold_run;
  integer errors;
  integer reads;
  integer writes;
  integer cycles;
  reg     running;

  // Residual register contents ahead of advance cycle c of the current block
  function [127:0] residual_at;
    input integer blk;
    input integer c;
    integer k;
    begin
      k = (c - MAC_START - 9) >>> 3;
      if (c >= MAC_START + 9 && k < 256) begin
        residual_at = residual_vector[blk * 256 + k];
      end else begin
        residual_at = {4{c[15:0] * 16'h9E37, c[15:0] ^ 16'h5A5A}};
      end
    end
  endfunction

  task check;
    input condition;
    input [511:0] what;
    begin
      if (!condition) begin
        errors = errors + 1;
        if (errors < 20) begin
          $display("ERROR block %0d advance %0d: %0s", block, advance, what);
        end
      end
    end
  endtask

  // Expected access of the current advance cycle
  task check_access;
    integer offset;
    integer k;
    integer phase;
    begin
      offset = advance - MAC_START;
      k      = offset >>> 3;
      phase  = offset & 7;
      if (adv && running && offset >= 21 && (offset - 21) / 8 < 256 && phase == 5) begin
        k = (offset - 21) / 8;
        check(cov_en && !cov_wr && cov_addr == k[7:0], "missing or wrong covariance read");
        reads = reads + 1;
      end else if (adv && running && offset >= 25 && (offset - 25) / 8 < 256 && phase == 1) begin
        k = (offset - 25) / 8;
        check(cov_en && cov_wr && cov_addr == k[7:0], "missing or wrong covariance write");
        if (cov_en && cov_wr) begin
          check(cov_wr_data == expected_vector[block * 256 + k], "write data differs from the model");
        end
        writes = writes + 1;
      end else begin
        check(!cov_en, "unexpected covariance access");
      end
    end
  endtask

  initial begin
    errors       = 0;
    reads        = 0;
    writes       = 0;
    solver_reads = 0;
    cycles       = 0;
    block        = 0;
    advance      = 0;
    running      = 1'b0;
    hold_run     = 0;
    rst_n        = 1'b1;
    adv          = 1'b0;
    blk_start    = 1'b0;
    nu           = 3'd0;
    residual     = 128'd0;
    cov_rd_data  = 256'd0;
    solver_read  = 1'b0;
    solver_addr  = 8'd0;
    #1 rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;

    for (block = 0; block < BLOCKS; block = block + 1) begin

      // Core reset between blocks
      if (reset_vector[block] != 0) begin
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b0;
        repeat (8) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (2) @(posedge clk);
      end

      block_length = BLOCK_DONE + ($urandom % 300);
      advance      = 0;
      running      = 1'b1;

      // Cycle 0, then the block with random held cycles
      while (advance < block_length) begin
        #1;
        if (advance == 0) begin
          adv       = 1'b1;
          blk_start = 1'b1;
          nu        = nu_vector[block][2:0];
        end else begin
          blk_start = 1'b0;
          if (hold_run > 0) begin
            hold_run = hold_run - 1;
            adv      = 1'b0;
          end else if (($urandom % 100) < 20) begin
            hold_run = ($urandom % 100) < 3 ? ($urandom % 40) : 0;
            adv      = 1'b0;
          end else begin
            adv = 1'b1;
          end
        end
        residual = residual_at(block, advance);

        // Solver reads in their own phases
        solver_read = adv && (advance % 8 != 3) && (advance % 8 != 7) && (($urandom % 100) < 40);
        solver_addr = $urandom % 256;

        @(negedge clk);
        check((^{cov_en, cov_wr, cov_addr}) !== 1'bx, "unknown control output");
        check_access;
        if (!adv) begin
          check(!cov_en && !cov_wr, "access in a held cycle");
        end

        @(posedge clk);
        cycles = cycles + 1;
        if (adv) begin
          advance = advance + 1;
        end
      end
    end

    // Idle cycles after the last block
    #1;
    adv       = 1'b1;
    blk_start = 1'b0;
    repeat (50) begin
      @(negedge clk);
      check(!cov_en, "access after the last block");
    end

    // Final memory against the last block's expected terms
    for (index = 0; index < 256; index = index + 1) begin
      block = BLOCKS - 1;
      check(memory[index] == expected_vector[(BLOCKS - 1) * 256 + index], "final memory differs");
    end

    $display("covacc bench: %0d blocks, %0d cycles, %0d reads, %0d writes, %0d solver reads, %0d errors",
             BLOCKS, cycles, reads, writes, solver_reads, errors);
    if (errors != 0 || reads != BLOCKS * 256 || writes != BLOCKS * 256) begin
      $display("FAIL");
      $fatal(1, "covacc bench failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
