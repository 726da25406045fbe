// ===========================================================================
// fde_top_tb.sv  Self-checking testbench of the equalizer top
// ===========================================================================

`timescale 1ns / 1ps

module fde_top_tb;

  // ---------------------------------------------------------------------------
  // Bench commands, kept equal to tests/gen_cases.py
  // ---------------------------------------------------------------------------

  localparam logic [7:0] OP_END           = 8'h00;
  localparam logic [7:0] OP_HEADER        = 8'h01;
  localparam logic [7:0] OP_WAIT_CORE     = 8'h02;
  localparam logic [7:0] OP_WAIT_CHIP     = 8'h03;
  localparam logic [7:0] OP_WAIT_OUT      = 8'h04;
  localparam logic [7:0] OP_REG_WR        = 8'h05;
  localparam logic [7:0] OP_REG_RD        = 8'h06;
  localparam logic [7:0] OP_REG_RD_EITHER = 8'h07;
  localparam logic [7:0] OP_RST_CORE      = 8'h08;
  localparam logic [7:0] OP_RST_RADIO     = 8'h09;
  localparam logic [7:0] OP_RST_REG       = 8'h0A;
  localparam logic [7:0] OP_PIL_MODE      = 8'h0C;
  localparam logic [7:0] OP_PIL_SEEK      = 8'h0D;
  localparam logic [7:0] OP_READY_MODE    = 8'h0E;
  localparam logic [7:0] OP_MONITOR       = 8'h0F;
  localparam logic [7:0] OP_OPT_RESOLVE   = 8'h10;
  localparam logic [7:0] OP_MISS          = 8'h11;
  localparam logic [7:0] OP_PIL_LOW       = 8'h12;
  localparam logic [7:0] OP_NO_OUT        = 8'h13;
  localparam logic [7:0] OP_SPACING       = 8'h14;
  localparam logic [7:0] OP_FIGURE        = 8'h15;
  localparam logic [7:0] OP_R3GAP         = 8'h16;
  localparam logic [7:0] OP_GAPS          = 8'h17;
  localparam logic [7:0] OP_REG_SWEEP     = 8'h18;
  localparam logic [7:0] OP_RANDOM        = 8'h19;
  localparam logic [7:0] OP_CHIP_BELOW    = 8'h1A;
  localparam logic [7:0] OP_PHASE         = 8'h1B;
  localparam logic [7:0] OP_REG_RD_EDGE   = 8'h1C;
  localparam logic [7:0] OP_REG_MARK      = 8'h1D;
  localparam logic [7:0] OP_REG_RD_AT     = 8'h1E;

  localparam int PIL_OFF     = 0;
  localparam int PIL_ON      = 1;
  localparam int PIL_STOP_AT = 2;

  localparam int READY_HIGH    = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_STALL   = 2;
  localparam int READY_TRAFFIC = 3;

  localparam int SWEEP_REG_WRITE = 0;
  localparam int SWEEP_ALL_WRITE = 1;
  localparam int SWEEP_REG_READ  = 2;

  // ---------------------------------------------------------------------------
  // Timing
  // ---------------------------------------------------------------------------

  localparam real RADIO_PERIOD = 32.552;
  localparam real REG_PERIOD   = 20.0;

  localparam int CORE_MIN_RESET  = 8;
  localparam int RADIO_MIN_RESET = 4;
  localparam int REG_MIN_RESET   = 4;

  localparam int  BUDGET_WINDOW    = 4608;
  localparam int  OUT_PROGRESS_MAX = 30000;
  localparam int  REG_ACK_MAX      = 4000;
  localparam int  LATE_CHIPS       = 4;
  localparam int  R3_SILENCE       = 16;
  localparam int  R3_GAP_MAX       = 800;
  localparam real ZEROED_MARGIN    = 0.5;

  // BLOCK_EXP takes the new exponents in block cycle 2,138 (branch register
  // at the end of 2,136, then the top's input register) and bin 0 is offered
  // from cycle 2,161, so the change is 23 cycles before bin 0 is offered.
  localparam int  EXP_TO_BIN0      = 23;

  real core_period = 7.2338;

  // ---------------------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------------------

  logic        clk_core    = 1'b0;
  logic        clk_radio   = 1'b0;
  logic        clk_reg     = 1'b0;
  logic        rst_core_n  = 1'b1;
  logic        rst_radio_n = 1'b1;
  logic        rst_reg_n   = 1'b1;

  logic [3:0]  smp_valid   = 4'b0000;
  logic [23:0] smp_data [4];

  logic        pil_valid   = 1'b0;
  logic [31:0] pil_data    = 32'd0;
  wire         pil_ready;

  wire         out_valid;
  wire  [35:0] out_data;
  wire  [7:0]  out_bin;
  logic        out_ready   = 1'b1;

  logic        reg_req     = 1'b0;
  logic        reg_write   = 1'b0;
  logic [7:0]  reg_addr    = 8'd0;
  logic [31:0] reg_wdata   = 32'd0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  logic        scan_en     = 1'b0;
  logic        scan_mode   = 1'b0;
  logic [37:0] scan_in     = 38'd0;
  wire  [37:0] scan_out;

  fde_top dut (
    .clk_core    (clk_core),
    .clk_radio   (clk_radio),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_radio_n (rst_radio_n),
    .rst_reg_n   (rst_reg_n),
    .smp0_valid  (smp_valid[0]),
    .smp0_data   (smp_data[0]),
    .smp1_valid  (smp_valid[1]),
    .smp1_data   (smp_data[1]),
    .smp2_valid  (smp_valid[2]),
    .smp2_data   (smp_data[2]),
    .smp3_valid  (smp_valid[3]),
    .smp3_data   (smp_data[3]),
    .pil_valid   (pil_valid),
    .pil_data    (pil_data),
    .pil_ready   (pil_ready),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_bin     (out_bin),
    .out_ready   (out_ready),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Case memories
  // ---------------------------------------------------------------------------

  logic [127:0] cmd_mem [0:4095];
  logic [95:0]  smp_mem [0:8191];
  logic [31:0]  pil_mem [0:16383];
  logic [79:0]  exp_mem [0:16383];

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  string  test_name       = "workload";
  int     seed            = 1;
  int     errors          = 0;
  int     run_number      = 0;
  longint core_cycle      = 0;
  longint watchdog_limit  = 0;
  bit     finished        = 1'b0;

  real    core_release_at  = -1.0;
  real    radio_release_at = -1.0;
  real    reg_release_at   = -1.0;

  real    core_edge_time   = 0.0;
  real    core_edge_step   = 0.0;
  real    reg_edge_time    = 0.0;
  longint core_release_cycle = 0;

  int     zeroed_cycle    = 0;
  int     zeroed_access   = 0;
  real    zeroed_take     = -1.0;

  int     radio_after     = 0;
  int     epoch_chips     = 0;
  int     radio_base_next = 0;
  int     smp_ptr [4]     = '{0, 0, 0, 0};
  int     miss_pending [4] = '{0, 0, 0, 0};

  int     pil_mode        = PIL_OFF;
  int     pil_stop        = 0;
  int     pil_ptr         = 0;
  bit     pil_take        = 1'b0;
  int     gap_left        = 0;
  int     gap_budget      = 0;
  int     gap_budget_set  = 0;

  int     ready_mode      = READY_HIGH;
  int     stall_left      = 0;
  int     ready_budget    = 0;
  int     ready_budget_set = 0;
  bit     out_take        = 1'b0;

  bit     mon_on          = 1'b1;
  int     exp_ptr         = 0;
  int     exp_end         = 0;
  bit     alt_b           = 1'b0;
  bit     pil_low_check   = 1'b1;
  bit     no_out_check    = 1'b0;
  bit     spacing_on      = 1'b0;
  bit     fig_on          = 1'b0;
  longint fig_first       = 0;
  longint fig_last        = 0;
  int     fig_count       = 0;
  longint last_out_cycle  = 0;
  int     last_out_label  = -1;
  int     blocks_done     = 0;

  bit     prev_out_stall  = 1'b0;
  logic [43:0] prev_out_word = 44'd0;

  bit     r3_on           = 1'b0;
  bit     r3_active       = 1'b0;
  bit     r3_checked      = 1'b0;
  int     r3_trigger      = -1;
  int     r3_silent       = 0;
  int     r3_len          = 0;
  int     r3_tail         = 0;
  int     r3_starved      = 0;
  int     r3_strict       = 0;
  int     r3_unstarved    = 0;

  bit     prev_reg_ack    = 1'b0;

  real    bin0_time       = -1.0;
  int     bin0_count      = 0;

  longint mark_cycle      = -1;
  real    reg_stretch     = 0.0;

  // ---------------------------------------------------------------------------
  // Random numbers, xorshift32 seeded from +seed
  // ---------------------------------------------------------------------------

  logic [31:0] rng_state = 32'h2545F491;

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Reports
  // ---------------------------------------------------------------------------

  function automatic string where_exp(int index);
    logic [79:0] word;
    int label;
    if (index >= exp_end)
      return $sformatf("output %0d (past the last expected output)", index);
    word = exp_mem[index];
    label = int'(word[59:44]);
    return $sformatf("output %0d (epoch %0d block %0d bin %0d)", index, label / 1000, label % 1000,
                     int'(word[43:36]));
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("[%0d] %s: %0d errors, %0d of %0d expected outputs, %0d blocks", core_cycle, test_name,
             errors, exp_ptr, exp_end, blocks_done);
    if (errors == 0 && exp_ptr == exp_end)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  task automatic error_msg(input string text);
    if (finished)
      return;
    errors++;
    if (errors <= 40)
      $display("ERROR [%0d] %s: %s", core_cycle, test_name, text);
    if (errors == 40)
      $display("ERROR further errors not shown");
    if (errors >= 400)
      finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.2338;
    #0.4;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.3;
    forever #(RADIO_PERIOD / 2.0) clk_radio = ~clk_radio;
  end

  // Lengthened low phase ahead of a timed read
  initial begin
    #2.9;
    forever begin
      #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
      if (!clk_reg && reg_stretch > 0.0) begin
        #(reg_stretch);
        reg_stretch = 0.0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reset releases, each a quarter period after its own rising edge
  // ---------------------------------------------------------------------------

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    core_edge_step = $realtime - core_edge_time;
    core_edge_time = $realtime;
    if (watchdog_limit > 0 && core_cycle > watchdog_limit) begin
      error_msg($sformatf("watchdog: run exceeded %0d core cycles, waiting for %s", watchdog_limit,
                          where_exp(exp_ptr)));
      finish_run();
    end
    #(core_period / 4.0);
    if (!rst_core_n && core_release_at > 0.0 && $realtime >= core_release_at - 0.01) begin
      rst_core_n = 1'b1;
      core_release_at = -1.0;
      core_release_cycle = core_cycle;
    end
  end

  always @(posedge clk_radio) begin
    #(RADIO_PERIOD / 4.0);
    if (!rst_radio_n && radio_release_at > 0.0 && $realtime >= radio_release_at - 0.01) begin
      rst_radio_n = 1'b1;
      radio_release_at = -1.0;
      radio_after = 0;
      epoch_chips = 0;
      for (int a = 0; a < 4; a++) begin
        smp_ptr[a] = radio_base_next;
        miss_pending[a] = 0;
      end
    end
  end

  always @(posedge clk_reg) begin
    reg_edge_time = $realtime;
    #(REG_PERIOD / 4.0);
    if (!rst_reg_n && reg_release_at > 0.0 && $realtime >= reg_release_at - 0.01) begin
      rst_reg_n = 1'b1;
      reg_release_at = -1.0;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample streams
  // ---------------------------------------------------------------------------

  // A strobe every eight radio cycles, the first on the first rising edge
  // after a release. cap_en rises on the sixth edge after that one, so the
  // strobe on edge 1 is not captured and the strobe on edge 9 is the first
  // sample of the epoch.
  always @(negedge clk_radio) begin
    bit strobe;
    bit capture;
    radio_after = radio_after + 1;
    strobe = (radio_after % 8) == 1;
    capture = rst_radio_n && radio_after >= 9;
    for (int a = 0; a < 4; a++) begin
      smp_data[a] = 24'(rand32());
      smp_valid[a] = 1'b0;
      if (strobe && capture && miss_pending[a] > 0) begin
        miss_pending[a] = miss_pending[a] - 1;
      end else if (strobe && capture) begin
        smp_valid[a] = 1'b1;
        smp_data[a] = smp_mem[smp_ptr[a]][24 * a +: 24];
        smp_ptr[a] = smp_ptr[a] + 1;
        if (a == 0)
          epoch_chips = epoch_chips + 1;
      end else if (strobe) begin
        smp_valid[a] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core side: output ready, pilot source, output monitor
  // ---------------------------------------------------------------------------

  always @(negedge clk_core) begin
    bit want;
    logic [79:0] word;
    int label;
    int lag;

    if (core_cycle % longint'(BUDGET_WINDOW) == 0) begin
      gap_budget = gap_budget_set;
      ready_budget = ready_budget_set;
    end

    // output ready
    if (ready_mode == READY_STALL) begin
      if (stall_left > 0) begin
        out_ready = 1'b0;
        stall_left = stall_left - 1;
      end else begin
        out_ready = 1'b1;
        ready_mode = READY_HIGH;
      end
    end else if (r3_active) begin
      out_ready = 1'b1;
    end else if (ready_mode == READY_RANDOM) begin
      if (stall_left > 0) begin
        out_ready = 1'b0;
        stall_left = stall_left - 1;
      end else if (ready_budget > 0 && rand_range(0, 63) == 0) begin
        stall_left = rand_range(1, 16);
        if (stall_left > ready_budget)
          stall_left = ready_budget;
        ready_budget = ready_budget - stall_left;
        out_ready = 1'b0;
        stall_left = stall_left - 1;
      end else begin
        out_ready = 1'b1;
      end
    end else if (ready_mode == READY_TRAFFIC) begin
      out_ready = 1'(rand_range(0, 1));
    end else begin
      out_ready = 1'b1;
    end

    // pilot source; an offered word stays offered until it is taken
    if (pil_take)
      pil_ptr = pil_ptr + 1;
    want = pil_mode == PIL_ON || (pil_mode == PIL_STOP_AT && pil_ptr != pil_stop);
    if (pil_valid && !pil_take && want && rst_core_n) begin
      pil_valid = 1'b1;
    end else if (r3_active) begin
      pil_valid = 1'b0;
    end else if (gap_left > 0) begin
      pil_valid = 1'b0;
      gap_left = gap_left - 1;
    end else if (want && gap_budget > 0 && rand_range(0, 63) == 0) begin
      gap_left = rand_range(1, 12);
      if (gap_left > gap_budget)
        gap_left = gap_budget;
      gap_budget = gap_budget - gap_left;
      pil_valid = 1'b0;
      gap_left = gap_left - 1;
    end else begin
      pil_valid = want;
    end
    pil_data = pil_valid ? pil_mem[pil_ptr] : rand32();
    pil_take = pil_valid && pil_ready;

    // port rules
    if (!rst_core_n && out_valid)
      error_msg("out_valid high during core reset");
    if (!rst_core_n && pil_ready)
      error_msg("pil_ready high during core reset");
    if (pil_low_check && pil_ready)
      error_msg("pil_ready high while the pilot must be disarmed");
    if (no_out_check && out_valid)
      error_msg($sformatf("out_valid high while no output is due, bin %0d", out_bin));
    if (prev_out_stall && rst_core_n && (!out_valid || {out_bin, out_data} != prev_out_word))
      error_msg("output withdrawn or changed before it was taken");
    if (out_valid && rst_core_n && !prev_out_stall && out_bin == 8'd0) begin
      bin0_time = $realtime - core_period / 2.0;
      bin0_count++;
    end
    prev_out_stall = out_valid && !out_ready && rst_core_n;
    prev_out_word = {out_bin, out_data};

    // output monitor
    out_take = out_valid && out_ready && rst_core_n;
    if (out_take && mon_on) begin
      if (exp_ptr >= exp_end) begin
        error_msg($sformatf("unexpected output bin %0d (%0d, %0d) after the last expected output",
                            out_bin, $signed(out_data[35:18]), $signed(out_data[17:0])));
      end else begin
        word = exp_mem[exp_ptr];
        label = int'(word[59:44]);
        if (out_bin != word[43:36] || out_data != word[35:0])
          error_msg($sformatf("%s: expected bin %0d (%0d, %0d), got bin %0d (%0d, %0d)", where_exp(exp_ptr),
                              word[43:36], $signed(word[35:18]), $signed(word[17:0]), out_bin,
                              $signed(out_data[35:18]), $signed(out_data[17:0])));
        if (spacing_on && label == last_out_label && word[43:36] != 8'd0
            && (core_cycle - last_out_cycle < 5 || core_cycle - last_out_cycle > 11))
          error_msg($sformatf("%s left %0d cycles after the previous bin, allowed 5 to 11",
                              where_exp(exp_ptr), core_cycle - last_out_cycle));
        if (word[43:36] == 8'd0) begin
          if (fig_on) begin
            if (fig_count == 0)
              fig_first = core_cycle;
            fig_last = core_cycle;
            fig_count++;
          end
          r3_trigger = rand_range(20, 200);
          r3_checked = 1'b0;
        end
        if (word[43:36] == 8'd255 && !finished) begin
          blocks_done++;
          $display("[%0d] %s: epoch %0d block %0d out", core_cycle, test_name, label / 1000, label % 1000);
        end
        if (r3_on && !r3_active && !r3_checked && int'(word[43:36]) == r3_trigger) begin
          r3_active = 1'b1;
          r3_silent = 0;
          r3_len = 0;
        end
        last_out_label = label;
        last_out_cycle = core_cycle;
        exp_ptr++;
      end
    end

    // A long pilot gap that starves the MAC pass: every bin whose pilot
    // word was taken must leave while the gap lasts, except possibly the
    // last one, whose first hold cycle the specification leaves open.
    if (r3_active) begin
      r3_len++;
      r3_silent = out_take ? 0 : r3_silent + 1;
      if (!r3_checked && r3_silent == R3_SILENCE) begin
        r3_checked = 1'b1;
        r3_tail = 8;
        word = exp_mem[exp_ptr];
        if (exp_ptr < exp_end && word[43:36] != 8'd0) begin
          lag = pil_ptr - int'(word[79:60]);
          r3_starved++;
          if (lag == 0)
            r3_strict++;
          else if (lag != 1)
            error_msg($sformatf("pilot gap: %s not out %0d cycles into the hold, pilot words taken to %0d",
                                where_exp(exp_ptr), R3_SILENCE, pil_ptr - 1));
        end else begin
          r3_unstarved++;
        end
      end
      if (r3_checked) begin
        if (r3_tail == 0)
          r3_active = 1'b0;
        r3_tail--;
      end else if (r3_len > R3_GAP_MAX) begin
        r3_active = 1'b0;
        r3_checked = 1'b1;
        r3_unstarved++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register side rules
  // ---------------------------------------------------------------------------

  always @(negedge clk_reg) begin
    if (!rst_reg_n && reg_ack)
      error_msg("reg_ack high during a register reset");
    if (!rst_core_n && reg_ack && !prev_reg_ack)
      error_msg("reg_ack rose during a core reset");
    prev_reg_ack = reg_ack;
    if (!reg_req) begin
      reg_addr = 8'(rand32());
      reg_wdata = rand32();
      reg_write = 1'(rand32());
    end
  end

  // ---------------------------------------------------------------------------
  // Register master, four-phase; a register reset makes it drop the request
  // ---------------------------------------------------------------------------

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit aborted);
    int waited;
    aborted = 1'b0;
    rdata = 32'd0;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (!rst_reg_n) begin
        aborted = 1'b1;
        break;
      end
      if (reg_ack) begin
        rdata = reg_rdata;
        break;
      end
      waited++;
      if (waited > REG_ACK_MAX) begin
        error_msg($sformatf("register 0x%02h: no acknowledge in %0d register cycles", addr, REG_ACK_MAX));
        finish_run();
      end
    end
    reg_req = 1'b0;
    waited = 0;
    while (!aborted && reg_ack && rst_reg_n) begin
      @(negedge clk_reg);
      waited++;
      if (waited > REG_ACK_MAX) begin
        error_msg($sformatf("register 0x%02h: acknowledge stays high", addr));
        finish_run();
      end
    end
  endtask

  task automatic reg_check(input logic [7:0] addr, input logic [31:0] expect_value, input logic [31:0] mask);
    logic [31:0] rdata;
    bit aborted;
    reg_access(1'b0, addr, 32'd0, rdata, aborted);
    if (aborted)
      error_msg($sformatf("read of register 0x%02h aborted", addr));
    else
      check_read(addr, rdata, expect_value, mask, "");
  endtask

  function automatic string memory_name(input int index);
    if (index < 12)
      case (index % 3)
        0: return $sformatf("branch %0d overlap-save buffer", index / 3);
        1: return $sformatf("branch %0d FFT work memory", index / 3);
        default: return $sformatf("branch %0d bin memory", index / 3);
      endcase
    if (index < 16)
      return $sformatf("covariance memory %0d", index - 12);
    return $sformatf("weight memory %0d", index - 16);
  endfunction

  // MBIST_FAIL is judged bit by bit, one error for each memory
  task automatic check_read(input logic [7:0] addr, input logic [31:0] rdata, input logic [31:0] expect_value,
                            input logic [31:0] mask, input string where);
    logic [31:0] wrong;
    wrong = (rdata ^ expect_value) & mask;
    if (wrong == 32'd0)
      return;
    if (addr == 8'h0C) begin
      for (int index = 0; index < 32; index++)
        if (wrong[index])
          error_msg($sformatf("MBIST_FAIL[%0d] (%s) read %0d%s, expected %0d", index,
                              index < 18 ? memory_name(index) : "no memory", rdata[index], where,
                              expect_value[index]));
    end else begin
      error_msg($sformatf("register 0x%02h read 0x%08h%s, expected 0x%08h under mask 0x%08h", addr,
                          rdata & mask, where, expect_value & mask, mask));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets asserted by the bench
  // ---------------------------------------------------------------------------

  // The simulator misses the edge of a reset port when the process that
  // drives it waits on that port in the same time step, and the design then
  // sees the assertion only at its next clock edge. A zero delay after each
  // assertion lets every process see the edge when it happens.
  task automatic reset_edge();
    #0;
  endtask

  task automatic assert_all_resets(input int base);
    rst_core_n = 1'b0;
    rst_radio_n = 1'b0;
    rst_reg_n = 1'b0;
    reset_edge();
    pil_low_check = 1'b1;
    core_release_at = $realtime + CORE_MIN_RESET * core_period;
    radio_release_at = $realtime + RADIO_MIN_RESET * RADIO_PERIOD;
    reg_release_at = $realtime + REG_MIN_RESET * REG_PERIOD;
    radio_base_next = base;
  endtask

  // Random register and port traffic before a reset; nothing is checked.
  task automatic random_traffic(input int cycles);
    longint stop;
    logic [31:0] rdata;
    logic [7:0] addr;
    bit aborted;
    int pick;
    stop = core_cycle + longint'(cycles);
    ready_mode = READY_TRAFFIC;
    gap_budget_set = 1000;
    while (core_cycle < stop) begin
      pick = rand_range(0, 9);
      case (pick)
        0: addr = 8'h01;
        1: addr = 8'h02;
        2: addr = 8'h03;
        3: addr = 8'h04;
        4: addr = 8'h05;
        5: addr = 8'h06;
        6: addr = 8'h08;
        7: addr = 8'h0A;
        default: addr = 8'(rand32());
      endcase
      reg_access(1'(rand_range(0, 1)), addr, (addr == 8'h01) ? 32'(rand_range(0, 1)) : rand32(), rdata, aborted);
      if (rand_range(0, 7) == 0)
        miss_pending[rand_range(0, 3)] = 1;
      repeat (rand_range(0, 40)) @(posedge clk_core);
    end
    ready_mode = READY_HIGH;
    gap_budget_set = 0;
    gap_budget = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Read taken just before the next block's BLOCK_EXP change
  // ---------------------------------------------------------------------------

  // The request is taken a few core cycles before the change, predicted from
  // the last bin 0 and the 4,608-cycle block period. The core reads in the
  // first cycle in which its two-stage synchronizer shows the request, so a
  // read taken at least four cycles before the change must return the old
  // value, although reg_ack rises only after the change. The change itself
  // is placed afterwards from the next block's bin 0.
  task automatic reg_read_edge(input logic [7:0] addr, input int lead, input logic [31:0] old_value,
                               input logic [31:0] new_value, input logic [31:0] mask);
    real    target;
    real    take_time;
    real    ack_time;
    real    change_time;
    real    distance;
    int     count;
    int     waited;
    logic [31:0] rdata;

    count = bin0_count;
    target = bin0_time + real'(BUDGET_WINDOW - EXP_TO_BIN0 - lead) * core_period;
    if (bin0_time < 0.0 || $realtime > target - 1.5 * REG_PERIOD) begin
      error_msg($sformatf("timed read of register 0x%02h planned too late", addr));
      return;
    end
    #(target - 1.5 * REG_PERIOD - $realtime);

    // take at the rising edge after the request is raised
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = addr;
    @(posedge clk_reg);
    take_time = $realtime;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (waited > REG_ACK_MAX) begin
        error_msg($sformatf("register 0x%02h: no acknowledge in %0d register cycles", addr, REG_ACK_MAX));
        finish_run();
      end
    end while (!reg_ack);
    ack_time = $realtime - REG_PERIOD / 2.0;
    rdata = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack)
      @(negedge clk_reg);

    // judge once the next block's bin 0 is offered
    wait (bin0_count != count);
    change_time = bin0_time - real'(EXP_TO_BIN0) * core_period;
    distance = (change_time - take_time) / core_period;
    $display("[%0d] %s: register 0x%02h taken %.1f cycles before the change, acknowledged %.1f cycles after it, read 0x%08h",
             core_cycle, test_name, addr, distance, (ack_time - change_time) / core_period, rdata);
    if (distance >= 4.0 && (rdata & mask) != (old_value & mask))
      error_msg($sformatf("register 0x%02h taken %.1f cycles before its change read 0x%08h, expected the value before it 0x%08h",
                          addr, distance, rdata & mask, old_value & mask));
    else if (distance <= 0.0 && (rdata & mask) != (new_value & mask))
      error_msg($sformatf("register 0x%02h taken %.1f cycles after its change read 0x%08h, expected the value after it 0x%08h",
                          addr, -distance, rdata & mask, new_value & mask));
  endtask

  // ---------------------------------------------------------------------------
  // STATUS read at the rise of zeroing done after the power-on reset
  // ---------------------------------------------------------------------------

  // Core cycle k after a release begins at the k-th rising edge that samples
  // rst_core_n high, and the core performs a read in the second core cycle
  // after the clk_reg edge that takes it. The power-on release is therefore
  // placed so that a clk_reg edge falls inside cycle zeroed_access - 1, clear
  // of both core edges, and the request is taken at that edge. The reset
  // ends first to first + 3 core edges after the last one.
  function automatic real plan_core_release(input int access, input int first);
    real release_edge;
    real low;
    real high;
    real take;
    for (int extra = first; extra < first + 4; extra++) begin
      release_edge = core_edge_time + real'(extra) * core_edge_step;
      low = release_edge + real'(access - 2) * core_edge_step + ZEROED_MARGIN;
      high = release_edge + real'(access - 1) * core_edge_step - ZEROED_MARGIN;
      take = reg_edge_time + REG_PERIOD * $ceil((low - reg_edge_time) / REG_PERIOD);
      if (take <= high) begin
        zeroed_take = take;
        return release_edge + core_edge_step / 4.0;
      end
    end
    zeroed_take = -1.0;
    return core_edge_time + real'(first) * core_edge_step + core_edge_step / 4.0;
  endfunction

  task automatic zeroed_read();
    real    take_time;
    longint access;
    int     waited;
    bit     done;
    logic [31:0] rdata;

    if (zeroed_take < 0.0) begin
      error_msg($sformatf("no clk_reg edge found for a STATUS read in core cycle %0d", zeroed_access));
      return;
    end
    #(zeroed_take - 1.25 * REG_PERIOD - $realtime);
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = 8'h06;
    @(posedge clk_reg);
    take_time = $realtime;
    access = core_cycle + 2 - core_release_cycle;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (waited > REG_ACK_MAX) begin
        error_msg($sformatf("register 0x06: no acknowledge in %0d register cycles", REG_ACK_MAX));
        finish_run();
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack)
      @(negedge clk_reg);

    done = access >= longint'(zeroed_cycle);
    $display("[%0d] %s: STATUS read in core cycle %0d after the release, zeroing done %0d", core_cycle,
             test_name, access, rdata[10]);
    if (take_time - zeroed_take > 0.01 || zeroed_take - take_time > 0.01 || access != longint'(zeroed_access))
      error_msg($sformatf("STATUS read planned for core cycle %0d after the release was performed in cycle %0d",
                          zeroed_access, access));
    else if (rdata[10] != done)
      error_msg($sformatf("STATUS[10] read %0d in core cycle %0d after the release, expected %0d (1 from cycle %0d)",
                          rdata[10], access, done, zeroed_cycle));
  endtask

  // ---------------------------------------------------------------------------
  // Accesses in planned core cycles
  // ---------------------------------------------------------------------------

  // A clk_reg edge clear of both core edges by ZEROED_MARGIN takes a request
  // that the core performs two core cycles after the cycle holding the edge.
  // Both clocks run free, so their edges are extrapolated from the last ones
  // seen. A marked access gives the reference cycle of later timed reads.
  // Two clk_reg edges lie a multiple of 20 ns apart, so about three cycle
  // distances in ten cannot be reached. For such a read the bench lengthens
  // the next low phase of clk_reg by less than 20 ns, which moves the take
  // edge to the middle of its core cycle. A slower register clock cycle is
  // always within the port's timing.
  function automatic real core_edge_at(input longint cycle);
    return core_edge_time + real'(cycle - core_cycle) * core_edge_step;
  endfunction

  function automatic real take_for(input longint access);
    real low;
    real high;
    real take;
    low = core_edge_at(access - 2) + ZEROED_MARGIN;
    high = core_edge_at(access - 1) - ZEROED_MARGIN;
    take = reg_edge_time + REG_PERIOD * $ceil((low - reg_edge_time) / REG_PERIOD);
    return (take <= high) ? take : -1.0;
  endfunction

  function automatic real stretch_for(input longint access, output real take);
    real middle;
    real natural;
    middle = core_edge_at(access - 2) + core_edge_step / 2.0;
    natural = reg_edge_time + REG_PERIOD * $floor((middle - reg_edge_time) / REG_PERIOD);
    take = real'($rtoi((middle - reg_edge_time) * 1000.0 + 0.5)) / 1000.0 + reg_edge_time;
    return take - natural;
  endfunction

  task automatic timed_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input real take,
                              output longint access, output logic [31:0] rdata);
    int waited;
    #(take - 1.25 * REG_PERIOD - $realtime);
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    @(posedge clk_reg);
    access = core_cycle + 2;
    if ($realtime - take > 0.01 || take - $realtime > 0.01)
      error_msg($sformatf("register 0x%02h: request planned for %.3f ns taken at %.3f ns", addr, take, $realtime));
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (waited > REG_ACK_MAX) begin
        error_msg($sformatf("register 0x%02h: no acknowledge in %0d register cycles", addr, REG_ACK_MAX));
        finish_run();
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack)
      @(negedge clk_reg);
  endtask

  // The marked write takes the first clk_reg edge clear of the core edges,
  // three or more register cycles ahead
  task automatic marked_write(input logic [7:0] addr, input logic [31:0] wdata, input logic [31:0] old_value,
                              input logic [31:0] mask);
    real    take;
    real    position;
    longint access;
    logic [31:0] rdata;
    take = -1.0;
    for (int edge_index = 3; edge_index < 6 && take < 0.0; edge_index++) begin
      take = reg_edge_time + real'(edge_index) * REG_PERIOD;
      position = (take - core_edge_time) / core_edge_step;
      access = core_cycle + longint'($floor(position)) + 2;
      if (take_for(access) - take > 0.01 || take - take_for(access) > 0.01)
        take = -1.0;
    end
    if (take < 0.0) begin
      error_msg($sformatf("register 0x%02h: no clk_reg edge found for the marked write", addr));
      return;
    end
    timed_access(1'b1, addr, wdata, take, access, rdata);
    mark_cycle = access;
    $display("[%0d] %s: write 0x%08h to register 0x%02h performed in core cycle %0d, the mark", core_cycle,
             test_name, wdata, addr, access);
    if ((rdata & mask) != (old_value & mask))
      error_msg($sformatf("write of register 0x%02h returned 0x%08h, expected its value before the write 0x%08h",
                          addr, rdata & mask, old_value & mask));
  endtask

  // The read falls in the first core cycle from mark + offset to
  // mark + offset + width that a clk_reg edge reaches, else in cycle
  // mark + offset after a lengthened low phase
  task automatic timed_read(input logic [7:0] addr, input int offset, input int width,
                            input logic [31:0] expect_value, input logic [31:0] mask);
    real    take;
    real    stretch;
    longint planned;
    longint access;
    logic [31:0] rdata;
    if (mark_cycle < 0) begin
      error_msg($sformatf("register 0x%02h: timed read without a marked write", addr));
      return;
    end
    take = -1.0;
    planned = mark_cycle + longint'(offset);
    for (int step = 0; step <= width && take < 0.0; step++) begin
      planned = mark_cycle + longint'(offset + step);
      take = take_for(planned);
    end
    if (take < 0.0) begin
      planned = mark_cycle + longint'(offset);
      stretch = stretch_for(planned, take);
      if (take - 2.0 * REG_PERIOD < $realtime) begin
        error_msg($sformatf("register 0x%02h: read %0d cycles after the mark planned too late", addr, offset));
        return;
      end
      reg_stretch = stretch;
      @(posedge clk_reg);
      $display("[%0d] %s: clk_reg low phase lengthened by %.3f ns for a read %0d cycles after the mark",
               core_cycle, test_name, stretch, offset);
    end
    if (take - 1.25 * REG_PERIOD < $realtime) begin
      error_msg($sformatf("register 0x%02h: read %0d cycles after the mark planned too late", addr,
                          planned - mark_cycle));
      return;
    end
    timed_access(1'b0, addr, 32'd0, take, access, rdata);
    $display("[%0d] %s: register 0x%02h read 0x%08h in core cycle %0d after the mark", core_cycle, test_name,
             addr, rdata, access - mark_cycle);
    if (access != planned)
      error_msg($sformatf("register 0x%02h: read planned for cycle %0d after the mark was performed in cycle %0d",
                          addr, planned - mark_cycle, access - mark_cycle));
    else
      check_read(addr, rdata, expect_value, mask, $sformatf(" %0d cycles after the mark", access - mark_cycle));
  endtask

  // ---------------------------------------------------------------------------
  // Command interpreter
  // ---------------------------------------------------------------------------

  task automatic wait_outputs(input int count);
    int last_ptr;
    int idle;
    last_ptr = exp_ptr;
    idle = 0;
    while (exp_ptr < count) begin
      @(negedge clk_core);
      if (exp_ptr != last_ptr) begin
        last_ptr = exp_ptr;
        idle = 0;
      end else begin
        idle++;
      end
      if (idle > OUT_PROGRESS_MAX) begin
        error_msg($sformatf("no output for %0d cycles, waiting for %s", OUT_PROGRESS_MAX, where_exp(exp_ptr)));
        finish_run();
      end
    end
  endtask

  initial begin : interpreter
    logic [127:0] command;
    logic [7:0]   op;
    logic [23:0]  arg_a;
    logic [31:0]  arg_b;
    logic [31:0]  arg_c;
    logic [31:0]  arg_d;
    logic [31:0]  rdata;
    logic [31:0]  inflight_data;
    bit           aborted;
    bit           inflight_aborted;
    bit           inflight_done;
    bit           sweep_done;
    int           pc;
    int           kind;
    string        prefix;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      rng_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    prefix = {"tests/cases/", test_name};
    $readmemh({prefix, ".cmd.hex"}, cmd_mem);
    $readmemh({prefix, ".smp.hex"}, smp_mem);
    $readmemh({prefix, ".pil.hex"}, pil_mem);
    $readmemh({prefix, ".exp.hex"}, exp_mem);
    if (cmd_mem[0][127:120] !== OP_HEADER) begin
      $display("ERROR %s: no command file %s.cmd.hex", test_name, prefix);
      errors++;
      finish_run();
    end

    // Odd-numbered runs read STATUS in the last core cycle before zeroing
    // done rises, even-numbered runs in the cycle of the rise
    zeroed_cycle = int'(cmd_mem[0][63:32]);
    zeroed_access = cmd_mem[0][0] ? zeroed_cycle - 1 : zeroed_cycle;
    if (zeroed_cycle < 8)
      error_msg("the command file gives no core cycle for zeroing done");

    // The power-on reset starts before the first clock edge, so that no
    // check sees the random start state. scan_en holds every clock gate open
    // meanwhile: a reset synchronizer that starts at zero gives its
    // registers no falling edge, and those behind a closed gate would then
    // never see a clock edge in reset.
    #0.001;
    scan_en = 1'b1;
    rst_core_n = 1'b0;
    rst_radio_n = 1'b0;
    rst_reg_n = 1'b0;
    reset_edge();
    #(6.0 * RADIO_PERIOD);
    scan_en = 1'b0;
    core_release_at = plan_core_release(zeroed_access, 4);
    radio_release_at = $realtime + RADIO_PERIOD;
    reg_release_at = $realtime + REG_PERIOD;
    wait (rst_core_n && rst_radio_n && rst_reg_n);
    repeat (4) @(posedge clk_radio);
    zeroed_read();

    pc = 0;
    while (!finished) begin
      command = cmd_mem[pc];
      pc++;
      op = command[127:120];
      arg_a = command[119:96];
      arg_b = command[95:64];
      arg_c = command[63:32];
      arg_d = command[31:0];
      case (op)
        OP_HEADER: begin
          exp_end = int'(arg_a);
          watchdog_limit = longint'(arg_b);
          run_number = int'(arg_d);
          $display("[%0d] %s: run %0d, %0d expected outputs, seed %0d", core_cycle, test_name, run_number,
                   exp_end, seed);
        end

        OP_WAIT_CORE: begin
          repeat (arg_b) @(posedge clk_core);
        end

        OP_WAIT_CHIP: begin
          if (epoch_chips > int'(arg_b) + LATE_CHIPS)
            error_msg($sformatf("timeline: epoch chip %0d reached before the step planned at chip %0d",
                                epoch_chips, arg_b));
          wait (epoch_chips >= int'(arg_b));
        end

        OP_WAIT_OUT: begin
          wait_outputs(alt_b ? int'(arg_c) : int'(arg_b));
        end

        OP_REG_WR: begin
          reg_access(1'b1, arg_a[7:0], arg_b, rdata, aborted);
          if (aborted)
            error_msg($sformatf("write of register 0x%02h aborted", arg_a[7:0]));
          else if ((rdata & arg_d) != (arg_c & arg_d))
            error_msg($sformatf("write of register 0x%02h returned 0x%08h, expected its value before the write 0x%08h",
                                arg_a[7:0], rdata & arg_d, arg_c & arg_d));
        end

        OP_REG_RD: begin
          if (arg_d == 0 || (arg_d == 1 && !alt_b) || (arg_d == 2 && alt_b))
            reg_check(arg_a[7:0], arg_b, arg_c);
        end

        OP_REG_RD_EITHER: begin
          reg_access(1'b0, arg_a[7:0], 32'd0, rdata, aborted);
          if (aborted || ((rdata & arg_d) != (arg_b & arg_d) && (rdata & arg_d) != (arg_c & arg_d)))
            error_msg($sformatf("register 0x%02h read 0x%08h, expected 0x%08h or 0x%08h (written whole or not at all)",
                                arg_a[7:0], rdata & arg_d, arg_b & arg_d, arg_c & arg_d));
        end

        OP_RST_CORE: begin
          inflight_done = 1'b0;
          if (arg_c[0]) begin
            fork
              begin
                reg_access(1'b0, 8'h00, 32'd0, inflight_data, inflight_aborted);
                inflight_done = 1'b1;
              end
            join_none
            wait (reg_req);
            repeat (int'(arg_c[15:8])) @(posedge clk_core);
          end
          @(posedge clk_core);
          #(core_period / 4.0);
          rst_core_n = 1'b0;
          reset_edge();
          pil_low_check = 1'b1;
          if (arg_c[16]) begin
            zeroed_access = arg_c[17] ? zeroed_cycle - 1 : zeroed_cycle;
            core_release_at = plan_core_release(zeroed_access, int'(arg_b));
          end else begin
            core_release_at = $realtime + arg_b * core_period;
          end
          wait (rst_core_n);
          if (arg_c[16])
            zeroed_read();
          if (arg_c[0]) begin
            wait (inflight_done);
            if (inflight_aborted || inflight_data != 32'h0FDE0130)
              error_msg($sformatf("read of ID in flight across a core reset returned 0x%08h", inflight_data));
          end
        end

        OP_RST_RADIO: begin
          repeat (int'(arg_a)) @(posedge clk_radio);
          @(posedge clk_radio);
          #(RADIO_PERIOD / 4.0);
          rst_radio_n = 1'b0;
          reset_edge();
          radio_base_next = int'(arg_c);
          radio_release_at = $realtime + arg_b * RADIO_PERIOD;
          wait (rst_radio_n);
        end

        OP_RST_REG: begin
          @(posedge clk_reg);
          #(REG_PERIOD / 4.0);
          rst_reg_n = 1'b0;
          reset_edge();
          reg_release_at = $realtime + arg_b * REG_PERIOD;
          wait (rst_reg_n);
        end

        OP_PIL_MODE: begin
          pil_mode = int'(arg_a);
          pil_stop = int'(arg_b);
        end

        OP_PIL_SEEK: begin
          pil_ptr = int'(arg_b);
          pil_take = 1'b0;
        end

        OP_READY_MODE: begin
          ready_mode = int'(arg_a);
          ready_budget_set = int'(arg_b);
          stall_left = (ready_mode == READY_STALL) ? int'(arg_b) : 0;
        end

        OP_MONITOR: begin
          mon_on = arg_a[0];
          if (mon_on)
            exp_ptr = int'(arg_b);
        end

        OP_OPT_RESOLVE: begin
          if (exp_ptr == int'(arg_b)) begin
            alt_b = 1'b1;
            exp_ptr = int'(arg_c);
            exp_end = int'(arg_d);
            $display("[%0d] %s: block at %s did not start", core_cycle, test_name, where_exp(int'(arg_b)));
          end else if (exp_ptr == int'(arg_b) + 256) begin
            alt_b = 1'b0;
            exp_end = int'(arg_c);
            $display("[%0d] %s: optional block started and ran whole", core_cycle, test_name);
          end else begin
            error_msg($sformatf("optional block neither whole nor absent: %0d of 256 bins", exp_ptr - int'(arg_b)));
          end
        end

        OP_MISS: begin
          miss_pending[arg_a[1:0]] = miss_pending[arg_a[1:0]] + int'(arg_b);
        end

        OP_PIL_LOW: pil_low_check = arg_a[0];

        OP_NO_OUT: no_out_check = arg_a[0];

        OP_SPACING: spacing_on = arg_a[0];

        OP_FIGURE: fig_on = arg_a[0];

        OP_R3GAP: r3_on = arg_a[0];

        OP_GAPS: gap_budget_set = int'(arg_b);

        OP_REG_SWEEP: begin
          kind = int'(arg_a[23:16]);
          sweep_done = 1'b0;
          fork
            begin
              reg_access(kind == SWEEP_REG_WRITE || kind == SWEEP_ALL_WRITE, arg_a[7:0], arg_b, inflight_data,
                         inflight_aborted);
              sweep_done = 1'b1;
            end
          join_none
          wait (reg_req);
          if (kind == SWEEP_ALL_WRITE) begin
            @(posedge clk_core);
            repeat (arg_c) @(posedge clk_core);
            #(core_period / 4.0);
            assert_all_resets(int'(arg_d));
          end else begin
            @(posedge clk_reg);
            repeat (arg_c) @(posedge clk_reg);
            #(REG_PERIOD / 4.0);
            rst_reg_n = 1'b0;
            reset_edge();
            reg_release_at = $realtime + REG_MIN_RESET * REG_PERIOD;
          end
          wait (sweep_done);
          wait (rst_reg_n);
        end

        OP_RANDOM: begin
          random_traffic(int'(arg_b));
        end

        OP_CHIP_BELOW: begin
          if (epoch_chips >= int'(arg_b))
            error_msg($sformatf("timeline: epoch chip %0d reached, the step had to end before chip %0d",
                                epoch_chips, arg_b));
        end

        OP_REG_RD_EDGE: begin
          reg_read_edge(arg_a[7:0], int'(arg_a[23:16]), arg_b, arg_c, arg_d);
        end

        OP_PHASE: begin
          $display("[%0d] %s: phase %0d", core_cycle, test_name, arg_a);
        end

        OP_REG_MARK: begin
          marked_write(arg_a[7:0], arg_b, arg_c, arg_d);
        end

        OP_REG_RD_AT: begin
          timed_read(arg_a[7:0], int'(arg_d), int'(arg_a[23:8]), arg_b, arg_c);
        end

        OP_END: begin
          wait_outputs(exp_end);
          repeat (400) @(negedge clk_core);
          if (fig_on) begin
            if (fig_count < 9)
              error_msg($sformatf("block_cycles needs at least nine blocks, saw %0d", fig_count));
            else
              $display("FIGURE block_cycles %0d",
                       longint'(real'(fig_last - fig_first) / real'(fig_count - 1) + 0.5));
          end
          if (r3_on) begin
            $display("[%0d] %s: %0d pilot gaps starved the MAC pass, %0d with every taken bin out, %0d did not starve",
                     core_cycle, test_name, r3_starved, r3_strict, r3_unstarved);
            if (r3_starved == 0)
              error_msg("no pilot gap starved the MAC pass, the latency check did not run");
          end
          finish_run();
        end

        default: begin
          error_msg($sformatf("unknown command 0x%02h at %0d", op, pc - 1));
          finish_run();
        end
      endcase
    end
  end

endmodule
