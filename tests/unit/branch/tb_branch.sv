// ===========================================================================
// tb_branch.sv  Branch bench against the reference model's vectors
// ===========================================================================

`timescale 1ps/1ps

module tb_branch;

  // ===========================================================================
  // Run settings
  // ===========================================================================

  parameter int BLOCKS    = 6;
  parameter int SEED      = 1;
  parameter int HOLD_PCT  = 15;   // tenths of a percent per cycle
  parameter int HOLD_MAX  = 80;   // held cycles per block
  parameter int DELAY_MAX = 30;   // start delay after completion

  localparam int MAC_START  = 2150;
  localparam int BLOCK_LAST = 4471;

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [23:0] samples [(2 * BLOCKS + 4) * 128];
  logic [23:0] plan    [BLOCKS + 1];
  logic [31:0] pilot   [BLOCKS * 256];
  logic [31:0] weight  [BLOCKS * 256];
  logic [31:0] res     [BLOCKS * 256];
  logic [31:0] prod    [BLOCKS * 256];
  logic [55:0] est     [BLOCKS * 128];
  logic [11:0] cfg     [BLOCKS];
  logic [15:0] blk     [BLOCKS];

  // +vectors=DIR names the generator's output folder
  string vectors = ".";

  initial begin
    void'($value$plusargs("vectors=%s", vectors));
    $readmemh({vectors, "/samples.hex"}, samples);
    $readmemh({vectors, "/pilot.hex"}, pilot);
    $readmemh({vectors, "/weight.hex"}, weight);
    $readmemh({vectors, "/res.hex"}, res);
    $readmemh({vectors, "/prod.hex"}, prod);
    $readmemh({vectors, "/est.hex"}, est);
    $readmemh({vectors, "/cfg.hex"}, cfg);
    $readmemh({vectors, "/blk.hex"}, blk);
    $readmemh({vectors, "/plan.hex"}, plan);
  end

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk_core  = 1'b0;
  logic clk_radio = 1'b0;
  logic rst_core_n  = 1'b1;
  logic rst_radio_n = 1'b1;

  always #3617 clk_core = ~clk_core;
  always #16276 clk_radio = ~clk_radio;

  // Resets fall after time 0. From a random start state a synchronizer may
  // already hold 0 and give its flops no reset edge, so scan_en opens the
  // clock gates during the first reset.
  logic scan_en = 1'b1;

  initial begin
    #1000;
    rst_core_n  = 1'b0;
    rst_radio_n = 1'b0;
    #100000;
    scan_en    = 1'b0;
    #1000;
    rst_core_n = 1'b1;
    #23000;
    rst_radio_n = 1'b1;
  end

  // ===========================================================================
  // DUT
  // ===========================================================================

  logic        smp_valid = 1'b0;
  logic [23:0] smp_data  = '0;
  logic        cap_en    = 1'b0;
  logic [3:0]  cfg_out_exp = '0;
  logic [2:0]  cfg_mu      = '0;
  logic [3:0]  cfg_w_exp   = '0;
  logic        adv_in    = 1'b1;
  logic        blk_start = 1'b0;
  logic        blk_zero_old = 1'b0;
  logic        blk_half  = 1'b0;
  logic        est_req   = 1'b0;
  logic [7:0]  est_bin   = '0;
  logic [31:0] pil_word  = '0;
  logic [31:0] wgt_word  = '0;
  wire  [5:0]  scan_out;
  wire  [31:0] res_word;
  wire  [31:0] prod_word;
  wire         prod_valid;
  wire  [31:0] est_word;
  wire  [7:0]  blk_count;
  wire         radio_idle;
  wire         init_done;
  wire  [3:0]  blk_exp;
  wire         sat_pulse;

  fde_branch dut (
    .clk_core     (clk_core),
    .clk_radio    (clk_radio),
    .rst_core_n   (rst_core_n),
    .rst_radio_n  (rst_radio_n),
    .scan_en      (scan_en),
    .scan_mode    (1'b0),
    .scan_in      (6'd0),
    .scan_out     (scan_out),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .cap_en       (cap_en),
    .cfg_out_exp  (cfg_out_exp),
    .cfg_mu       (cfg_mu),
    .cfg_w_exp    (cfg_w_exp),
    .adv_in       (adv_in),
    .blk_start    (blk_start),
    .blk_zero_old (blk_zero_old),
    .blk_half     (blk_half),
    .est_req      (est_req),
    .est_bin      (est_bin),
    .pil_word     (pil_word),
    .wgt_word     (wgt_word),
    .res_word     (res_word),
    .prod_word    (prod_word),
    .prod_valid   (prod_valid),
    .est_word     (est_word),
    .blk_count    (blk_count),
    .radio_idle   (radio_idle),
    .init_done    (init_done),
    .blk_exp      (blk_exp),
    .sat_pulse    (sat_pulse),
    .mbist_start  (1'b0),
    .mbist_check  (1'b0),
    .mbist_busy   (),
    .mbist_fail   ()
  );

  // ===========================================================================
  // Radio side: capture enable and one sample every eight cycles
  // ===========================================================================

  int   radio_edges = 0;
  int   phase8      = 0;
  int   sample_next = 0;
  logic radio_reset_request = 1'b0;
  int   radio_reset_timer   = 0;
  logic radio_reset_done    = 1'b0;

  // radio reset of the minimum length, then the feed resumes at a block
  always @(posedge clk_radio) begin
    if (!radio_reset_request) begin
      radio_reset_done <= 1'b0;
    end
    if (radio_reset_request && !radio_reset_done && radio_reset_timer == 0 && rst_radio_n) begin
      radio_reset_done  <= 1'b1;
      rst_radio_n       <= 1'b0;
      radio_reset_timer <= 4;
      sample_next       <= int'(plan[0]);
    end else if (radio_reset_timer > 1) begin
      radio_reset_timer <= radio_reset_timer - 1;
    end else if (radio_reset_timer == 1) begin
      radio_reset_timer <= 0;
      rst_radio_n       <= 1'b1;
    end
  end

  always @(posedge clk_radio) begin
    if (!rst_radio_n) begin
      radio_edges <= 0;
      cap_en      <= 1'b0;
    end else begin
      radio_edges <= radio_edges + 1;
      if (radio_edges == 5) begin
        cap_en <= 1'b1;
      end
    end

    phase8    <= (phase8 + 1) % 8;
    smp_valid <= 1'b0;
    if (cap_en && rst_radio_n && phase8 == 0 && sample_next < (2 * BLOCKS + 4) * 128) begin
      smp_valid   <= 1'b1;
      smp_data    <= samples[sample_next];
      sample_next <= sample_next + 1;
    end else begin
      smp_data <= $urandom;
    end
  end

  // ===========================================================================
  // Top side: advance enable, block starts, pilot, weights, estimate reads
  // ===========================================================================

  logic top_adv     = 1'b0;
  logic top_running = 1'b0;
  int   top_count   = 0;
  int   block       = -1;
  int   next_block  = 0;
  int   start_wait  = 0;
  int   start_delay = 0;
  int   held        = 0;
  int   held_total  = 0;
  int   hold_run    = 0;
  int   est_index   = 0;
  int   errors      = 0;
  int   checks      = 0;
  int   products    = 0;
  int   est_checks  = 0;
  int   sat_seen    = 0;
  logic starting    = 1'b0;
  logic prod_expect = 1'b0;
  int   prod_bin    = 0;

  int   core_up          = 0;
  int   core_reset_timer = 0;
  logic aborted          = 1'b0;
  int   block_products [BLOCKS];
  int   block_reads    [BLOCKS];

  function automatic logic [7:0] plan_radio(int index);
    return plan[index + 1][23:16];
  endfunction

  function automatic logic plan_zero_old(int index);
    return plan[index + 1][12];
  endfunction

  function automatic int plan_event(int index);
    return int'(plan[index + 1][11:8]);
  endfunction

  // Event 3: core cycles from the block's start cycle to the radio reset
  // request, which the radio side takes at its next clock edge
  function automatic int plan_delay(int index);
    return int'(plan[index + 1][7:0]);
  endfunction

  int radio_start_timer = 0;

  function automatic int read_time(int index);
    return int'(est[index][55:40]);
  endfunction

  always @(posedge clk_core) begin
    int   next;
    logic decide;
    logic start_now;
    logic trigger_core_reset;

    start_now = 1'b0;
    top_adv <= adv_in;

    // resets during a block: core at cycle 3000, radio at cycle 1000
    if (core_reset_timer > 1) begin
      core_reset_timer <= core_reset_timer - 1;
    end else if (core_reset_timer == 1) begin
      core_reset_timer <= 0;
      rst_core_n       <= 1'b1;
    end
    trigger_core_reset = top_running && top_adv && !aborted && top_count == 3000 && plan_event(block) == 1;
    if (trigger_core_reset) begin
      rst_core_n       <= 1'b0;
      core_reset_timer <= 8;
      aborted          <= 1'b1;
    end
    if (top_running && top_adv && top_count == 1000 && plan_event(block) == 2) begin
      radio_reset_request <= 1'b1;
    end
    if (radio_start_timer == 1) begin
      radio_reset_request <= 1'b1;
    end
    if (radio_start_timer > 0) begin
      radio_start_timer <= radio_start_timer - 1;
    end

    // block counter of the top, one per advance cycle
    if (top_running && top_adv) begin
      top_count <= top_count + 1;
      if (top_count == BLOCK_LAST) begin
        top_running <= 1'b0;
      end
    end

    // start decision: block complete, previous done, zeroing over
    blk_start <= 1'b0;
    if (starting) begin
      starting    <= 1'b0;
      top_running <= 1'b1;
      top_count   <= 0;
      block       <= next_block;
      next_block  <= next_block + 1;
      held        <= 0;
      est_index   <= next_block * 128;
      aborted     <= 1'b0;
      if (plan_event(next_block) != 3) begin
        radio_reset_request <= 1'b0;
      end
    end else if (next_block < BLOCKS && init_done && !(top_running && !(top_count == BLOCK_LAST && top_adv))
                 && !blk_start && !core_reset_timer && 8'(blk_count - plan_radio(next_block)) inside {[1:127]}) begin
      if (start_wait == start_delay) begin
        start_now    = 1'b1;
        blk_start    <= 1'b1;
        blk_zero_old <= plan_zero_old(next_block);
        blk_half     <= plan_radio(next_block)[0];
        cfg_out_exp  <= cfg[next_block][11:8];
        cfg_mu       <= cfg[next_block][6:4];
        cfg_w_exp    <= cfg[next_block][3:0];
        starting     <= 1'b1;
        start_wait   <= 0;
        if (plan_event(next_block) == 3) begin
          radio_reset_request <= (plan_delay(next_block) == 0);
          radio_start_timer   <= plan_delay(next_block);
        end
        start_delay  <= $urandom_range(DELAY_MAX);
      end else begin
        start_wait <= start_wait + 1;
      end
    end

    // advance enable decided two cycles ahead; cycle 0 is never held
    decide = 1'b1;
    if (hold_run > 0) begin
      decide = 1'b0;
      hold_run <= hold_run - 1;
    end else if (top_running && !blk_start && !starting && held < HOLD_MAX
                 && $urandom_range(999) < HOLD_PCT) begin
      decide = 1'b0;
      hold_run <= $urandom_range(3);
    end
    if (start_now) begin
      decide = 1'b1;
      hold_run <= 0;
    end
    if (!decide) begin
      held       <= held + 1;
      held_total <= held_total + 1;
    end
    adv_in <= decide;

    // top registers for the next advance cycle
    if (top_running && top_adv) begin
      next = top_count + 1;
      if (next >= MAC_START && next < MAC_START + 2048) begin
        pil_word <= pilot[block * 256 + (next - MAC_START) / 8];
      end else begin
        pil_word <= $urandom;
      end
      if (next >= MAC_START + 2 && next < MAC_START + 2 + 2048) begin
        wgt_word <= weight[block * 256 + (next - MAC_START - 2) / 8];
      end else begin
        wgt_word <= $urandom;
      end
      est_req <= 1'b0;
      est_bin <= $urandom;
      if (est_index < (block + 1) * 128 && read_time(est_index) == next + 1) begin
        est_req   <= 1'b1;
        est_bin   <= est[est_index][39:32];
        est_index <= est_index + 1;
      end
    end

    if (trigger_core_reset) begin
      top_running <= 1'b0;
      est_req     <= 1'b0;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  always @(posedge clk_core) begin
    int k;
    int phase;

    // product pulse in the clock after advance cycle 2150 + 8k + 7
    if (prod_valid !== prod_expect && !aborted && core_up > 3) begin
      $display("ERROR block %0d bin %0d: prod_valid %b, expected %b", block, prod_bin, prod_valid, prod_expect);
      errors++;
    end
    prod_expect <= 1'b0;
    if (prod_expect && !aborted) begin
      checks++;
      products++;
      block_products[block]++;
      if (prod_word !== prod[block * 256 + prod_bin]) begin
        $display("ERROR block %0d bin %0d: Z %h, expected %h", block, prod_bin, prod_word, prod[block * 256 + prod_bin]);
        errors++;
      end
    end

    if (top_running && top_adv && !aborted) begin
      k     = (top_count - MAC_START) / 8;
      phase = (top_count - MAC_START) % 8;
      if (top_count >= MAC_START && k < 256 && phase == 7) begin
        prod_expect <= 1'b1;
        prod_bin    <= k;
      end

      // residual held in advance cycles 2150 + 8k + 8 to + 15
      if (top_count >= MAC_START + 8 && k - 1 < 256) begin
        checks++;
        if (res_word !== res[block * 256 + k - 1]) begin
          $display("ERROR block %0d bin %0d cycle %0d: E %h, expected %h", block, k - 1, top_count,
                   res_word, res[block * 256 + k - 1]);
          errors++;
        end
      end

      // estimate in the top's input register in t + 3
      for (int i = block * 128; i < (block + 1) * 128; i++) begin
        if (read_time(i) + 2 == top_count) begin
          checks++;
          est_checks++;
          block_reads[block]++;
          if (est_word !== est[i][31:0]) begin
            $display("ERROR block %0d read at %0d bin %0d: H %h, expected %h", block, read_time(i),
                     est[i][39:32], est_word, est[i][31:0]);
            errors++;
          end
        end
      end

      // block exponent and saturated bins
      if (top_count == 4400) begin
        checks++;
        if (blk_exp !== blk[block][15:12] || sat_seen != int'(blk[block][11:0])) begin
          $display("ERROR block %0d: exponent %0d saturated %0d, expected %0d %0d", block, blk_exp, sat_seen,
                   blk[block][15:12], blk[block][11:0]);
          errors++;
        end
      end
    end

    if (starting) begin
      sat_seen <= 0;
    end else if (sat_pulse) begin
      sat_seen <= sat_seen + 1;
    end
  end

  // ===========================================================================
  // Reset observations
  // ===========================================================================

  int radio_idle_clocks = 0;
  int init_done_rises   = 0;
  logic init_done_last  = 1'b0;
  int core_cycle        = 0;
  int start_cycle       = 0;

  // A radio reset of event 3, in core cycles from the block's start cycle,
  // the cycle in which blk_start is high
  always @(negedge rst_radio_n) begin
    if (block >= 0 && plan_event(block) == 3 && top_running) begin
      $display("branch bench: radio reset %0d core cycles after the start cycle of block %0d",
               core_cycle - start_cycle, block);
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (blk_start) begin
      start_cycle <= core_cycle;
    end
    init_done_last <= init_done;
    if (init_done && !init_done_last) begin
      init_done_rises++;
    end
    core_up <= rst_core_n ? core_up + 1 : 0;
    if (radio_idle && core_up > 3) begin
      radio_idle_clocks++;
      if (blk_count !== 8'd0) begin
        $display("ERROR blk_count %0d while the radio is in reset", blk_count);
        errors++;
      end
    end
  end

  // ===========================================================================
  // End of run
  // ===========================================================================

  initial begin
    void'($urandom(SEED));
    wait (next_block == BLOCKS && !top_running && block == BLOCKS - 1);
    repeat (10) @(posedge clk_core);
    for (int b = 0; b < BLOCKS; b++) begin
      if (plan_event(b) != 1 && (block_products[b] != 256 || block_reads[b] != 128)) begin
        $display("ERROR block %0d: %0d products, %0d estimate reads", b, block_products[b], block_reads[b]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS: %0d blocks, %0d checks, %0d held cycles, %0d zeroing passes, %0d radio-idle clocks",
               BLOCKS, checks, held_total, init_done_rises, radio_idle_clocks);
    end else begin
      $fatal(1, "FAIL: %0d blocks, %0d checks, %0d errors", BLOCKS, checks, errors);
    end
    $finish;
  end

  initial begin
    #(64'd40000000 * (BLOCKS + 3));
    $fatal(1, "FAIL: timeout, block %0d, blk_count %0d", block, blk_count);
  end

endmodule
