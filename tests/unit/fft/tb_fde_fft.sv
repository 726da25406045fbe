// ===========================================================================
// tb_fde_fft.sv  Unit testbench of the FFT against model vectors
// ===========================================================================

`timescale 1ns / 1ps

module tb_fde_fft;

  // ===========================================================================
  // Bench constants
  // ===========================================================================

  localparam int BLOCK_WORDS    = 517;
  localparam int MAX_BLOCKS     = 256;
  localparam int WINDOW_FIRST   = 1876;
  localparam int WINDOW_LAST    = 2149;
  localparam int BLOCK_END      = 2160;
  localparam int RESET_AT       = 1000;

  // ===========================================================================
  // Clock, reset and stimulus
  // ===========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         adv = 1'b0;
  logic         start = 1'b0;
  logic         zero_old = 1'b0;
  logic         half = 1'b0;
  logic [3:0]   out_exp = 4'd0;
  logic [127:0] early_words = '0;
  logic [31:0]  osb_rd_data;

  wire          osb_rd_en;
  wire  [7:0]   osb_rd_addr;
  wire          bin_wr_en;
  wire  [7:0]   bin_wr_addr;
  wire  [31:0]  bin_wr_data;
  wire  [3:0]   blk_exp;
  wire          sat_pulse;

  always #3.6169 clk = ~clk;

  fde_fft dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .adv         (adv),
    .start       (start),
    .zero_old    (zero_old),
    .half        (half),
    .out_exp     (out_exp),
    .osb_rd_en   (osb_rd_en),
    .osb_rd_addr (osb_rd_addr),
    .osb_rd_data (osb_rd_data),
    .early_words (early_words),
    .bin_wr_en   (bin_wr_en),
    .bin_wr_addr (bin_wr_addr),
    .bin_wr_data (bin_wr_data),
    .blk_exp     (blk_exp),
    .sat_pulse   (sat_pulse),
    .bist_clk    (1'b0),
    .bist_en     (1'b0),
    .bist_write  (1'b0),
    .bist_read   (1'b0),
    .bist_addr   (8'd0),
    .bist_data   (32'd0),
    .work_data   ()
  );

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [31:0] vectors [0:1 + MAX_BLOCKS * BLOCK_WORDS];
  int          block_count;
  int          hold_percent;
  int          seed;

  function automatic logic [31:0] vector_word(int block, int offset);
    return vectors[1 + block * BLOCK_WORDS + offset];
  endfunction

  // ===========================================================================
  // Overlap-save buffer port B
  // ===========================================================================

  // The older half's word i is overwritten after advance cycle 2i + 8, as the
  // radio side may do, so a late read returns a wrong sample.
  logic [31:0] osb_memory [0:255];
  logic        in_block = 1'b0;
  int          advance = 0;

  always @(posedge clk) begin
    if (osb_rd_en) begin
      osb_rd_data <= osb_memory[osb_rd_addr];
    end
    if (in_block && adv && advance >= 16 && advance <= 262 && advance % 2 == 0) begin
      osb_memory[{~half, 7'((advance - 8) / 2)}] <= 32'h5a5a_a5a5;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  int          errors = 0;
  int          block = 0;
  logic [255:0] written;
  int          bin_writes;
  int          sat_pulses;
  int          older_reads;
  int          first_osb_read;
  int          last_osb_read;
  int          first_bin_write;
  int          last_bin_write;
  logic [3:0]  previous_exp = 4'd0;
  int          idle_cycles;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR block %0d advance %0d: %s", block, advance, message);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({osb_rd_en, osb_rd_addr, bin_wr_en, bin_wr_addr, blk_exp, sat_pulse})) begin
        fail("unknown control output");
      end
      if (!adv && (osb_rd_en || bin_wr_en || sat_pulse)) begin
        fail("access in a held cycle");
      end
      if (sat_pulse && !bin_wr_en) begin
        fail("saturation pulse without a bin write");
      end

      if (osb_rd_en) begin
        if (!in_block || advance > 257) begin
          fail("buffer read outside stage 1");
        end
        if (first_osb_read < 0) begin
          first_osb_read = advance;
        end
        last_osb_read = advance;
        if (osb_rd_addr[7] != half) begin
          older_reads++;
          if (zero_old) begin
            fail("older half read while it is taken as zero");
          end
          if (osb_rd_addr[6:0] < 4) begin
            fail($sformatf("older word %0d read from the buffer", osb_rd_addr[6:0]));
          end
          if (advance > 2 * osb_rd_addr[6:0] + 8) begin
            fail($sformatf("older word %0d read late", osb_rd_addr[6:0]));
          end
        end
      end

      if (bin_wr_en) begin
        if (!in_block || advance < WINDOW_FIRST || advance > WINDOW_LAST) begin
          fail("bin write outside the stage 8 window");
        end
        if (written[bin_wr_addr]) begin
          fail($sformatf("bin %0d written twice", bin_wr_addr));
        end
        if (bin_wr_data !== vector_word(block, 261 + bin_wr_addr)) begin
          fail($sformatf("bin %0d: %08x, expected %08x", bin_wr_addr, bin_wr_data,
                         vector_word(block, 261 + bin_wr_addr)));
        end
        if (first_bin_write < 0) begin
          first_bin_write = advance;
        end
        last_bin_write = advance;
        written[bin_wr_addr] = 1'b1;
        bin_writes++;
      end
      if (sat_pulse) begin
        sat_pulses++;
      end

      if (in_block && blk_exp !== previous_exp && (bin_writes < 256 || advance <= last_bin_write)) begin
        fail("block exponent changed before stage 8 ended");
      end
      if (!in_block && idle_cycles > 2 && dut.gate_en_q) begin
        fail("clock gate open while idle");
      end
    end
  end

  // ===========================================================================
  // Block sequence
  // ===========================================================================

  task automatic next_cycle();
    @(negedge clk);
    adv = ($urandom_range(99) >= hold_percent);
  endtask

  task automatic load_block(int index);
    logic [31:0] config_word;
    config_word = vector_word(index, 0);
    half     = config_word[0];
    zero_old = config_word[1];
    out_exp  = config_word[7:4];
    for (int i = 0; i < 256; i++) begin
      osb_memory[i] = vector_word(index, 1 + i);
    end
    for (int i = 0; i < 4; i++) begin
      early_words[32 * i +: 32] = vector_word(index, 257 + i);
    end
  endtask

  task automatic run_block(int index, bit reset_inside);
    logic [31:0] config_word;
    config_word     = vector_word(index, 0);
    written         = '0;
    bin_writes      = 0;
    sat_pulses      = 0;
    older_reads     = 0;
    first_osb_read  = -1;
    last_osb_read   = -1;
    first_bin_write = -1;
    last_bin_write  = -1;

    // idle gap with random holds
    idle_cycles = 0;
    repeat ($urandom_range(12, 3)) begin
      next_cycle();
      idle_cycles++;
    end
    load_block(index);

    // start in an advance cycle
    @(negedge clk);
    adv      = 1'b1;
    start    = 1'b1;
    advance  = 0;
    in_block = 1'b1;
    @(negedge clk);
    start = 1'b0;
    adv   = ($urandom_range(99) >= hold_percent);

    while (advance < BLOCK_END) begin
      @(posedge clk);
      if (adv) begin
        advance++;
      end
      if (reset_inside && advance == RESET_AT) begin
        @(negedge clk);
        rst_n = 1'b0;
        in_block = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        previous_exp = 4'd0;
        return;
      end
      @(negedge clk);
      adv = ($urandom_range(99) >= hold_percent);
    end

    in_block = 1'b0;
    if (bin_writes != 256) begin
      fail($sformatf("%0d bin writes", bin_writes));
    end
    if (blk_exp !== config_word[11:8]) begin
      fail($sformatf("block exponent %0d, expected %0d", blk_exp, config_word[11:8]));
    end
    if (sat_pulses != int'(config_word[23:12])) begin
      fail($sformatf("%0d saturation pulses, expected %0d", sat_pulses, config_word[23:12]));
    end
    previous_exp = blk_exp;
    if (index == 0) begin
      $display("TIMING osb reads %0d to %0d, bin writes %0d to %0d, older reads %0d",
               first_osb_read, last_osb_read, first_bin_write, last_bin_write, older_reads);
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    if (!$value$plusargs("hold=%d", hold_percent)) begin
      hold_percent = 25;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $readmemh(path, vectors);
    block_count = int'(vectors[0]);
    if (block_count < 1 || block_count > MAX_BLOCKS) begin
      $fatal(1, "bad vector file %s", path);
    end

    // a falling edge, so that every register resets from a random start
    #1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (block = 0; block < block_count; block++) begin
      run_block(block, 1'b0);
    end

    // reset in the middle of a block, then a full block
    block = 0;
    run_block(0, 1'b1);
    run_block(0, 1'b0);
    repeat (10) next_cycle();

    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors in %0d blocks", errors, block_count);
    end
    $display("PASS %0d blocks, hold %0d%%", block_count, hold_percent);
    $finish;
  end

endmodule
