// ===========================================================================
// tb_fde_seq.sv  Sequencer and queue bench, requests that meet
// ===========================================================================

`timescale 1ns / 1ps

module tb_fde_seq;

  // ===========================================================================
  // Schedule constants, advance cycles from the block start
  // ===========================================================================

  localparam int POP_FIRST    = 2149;
  localparam int COMMIT_FIRST = 2157;
  localparam int BINS         = 256;
  localparam int BLOCK_DONE   = 4472;

  // Blocks complete every 4,608 core cycles, the first one well after the
  // zeroing pass. After a radio reset the capture enable is back on the
  // core side 30 cycles after the release, and the next block completes
  // one block period after that.
  localparam int BLOCK_PERIOD   = 4608;
  localparam int FIRST_COMPLETE = 700;
  localparam int RADIO_RESTART  = 30;

  // ===========================================================================
  // Cases
  // ===========================================================================

  localparam int STATUS_CLEAR_MEETS_SET  = 0;
  localparam int SKIP_CLEAR_MEETS_SKIP   = 1;
  localparam int ARM_WHILE_ARMED         = 2;
  localparam int ARM_BEHIND_N            = 3;
  localparam int ARM_MEETS_STOP          = 4;
  localparam int ARM_MEETS_RADIO_DISARM  = 5;
  localparam int ENABLE_CLEARED_AND_SET  = 6;
  localparam int ENABLE_CLEARED_AT_START = 7;
  localparam int CONFIG_AT_START         = 8;
  localparam int ENABLE_AFTER_BLOCK_S    = 9;
  localparam int RADIO_RESET_AT_COUNT    = 10;
  localparam int RADIO_RESET_IN_BLOCK    = 11;
  localparam int PILOT_WORD_AT_FLUSH     = 12;
  localparam int OUT_READY_LOW_AT_BLOCK  = 13;
  localparam int OUT_READY_LOW_AT_BIN    = 14;
  localparam int OUTPUT_ORDER            = 15;
  localparam int ARM_AFTER_CORE_RESET    = 16;
  localparam int ARM_MEETS_PASS_OVER     = 17;
  localparam int BENCH                   = 18;
  localparam int CASES                   = 19;

  function automatic string case_name(int index);
    case (index)
      STATUS_CLEAR_MEETS_SET:  return "status_clear_meets_set";
      SKIP_CLEAR_MEETS_SKIP:   return "skip_clear_meets_skip";
      ARM_WHILE_ARMED:         return "arm_while_armed";
      ARM_BEHIND_N:            return "arm_behind_n";
      ARM_MEETS_STOP:          return "arm_meets_stop";
      ARM_MEETS_RADIO_DISARM:  return "arm_meets_radio_disarm";
      ENABLE_CLEARED_AND_SET:  return "enable_cleared_and_set";
      ENABLE_CLEARED_AT_START: return "enable_cleared_at_start";
      CONFIG_AT_START:         return "config_at_start";
      ENABLE_AFTER_BLOCK_S:    return "enable_after_block_s";
      RADIO_RESET_AT_COUNT:    return "radio_reset_at_count";
      RADIO_RESET_IN_BLOCK:    return "radio_reset_in_block";
      PILOT_WORD_AT_FLUSH:     return "pilot_word_at_flush";
      OUT_READY_LOW_AT_BLOCK:  return "out_ready_low_at_block";
      OUT_READY_LOW_AT_BIN:    return "out_ready_low_at_bin";
      OUTPUT_ORDER:            return "output_order";
      ARM_AFTER_CORE_RESET:    return "arm_after_core_reset";
      ARM_MEETS_PASS_OVER:     return "arm_meets_pass_over";
      default:                 return "bench";
    endcase
  endfunction

  int case_checks [0:CASES - 1];
  int case_errors [0:CASES - 1];
  int errors = 0;
  int cycle  = 0;

  task automatic check(bit ok, int index, string message);
    case_checks[index]++;
    if (!ok) begin
      errors++;
      case_errors[index]++;
      if (case_errors[index] <= 5) begin
        $error("CASE %s: %s, cycle %0d", case_name(index), message, cycle);
      end
    end
  endtask

  // ===========================================================================
  // Clock and reset
  // ===========================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #3.6169 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ===========================================================================
  // Inputs, driven at the falling edge
  // ===========================================================================

  // Register bank outputs, as fde_regs drives them: a write that the core
  // performs in cycle A appears here in cycle A + 1
  logic        ctrl_enable;
  logic        arm_pulse;
  logic [15:0] arm_start;
  logic [15:0] config_word;
  logic [15:0] dload;
  logic [15:0] pfloor;
  logic [2:0]  status_clear;
  logic        skip_clear;

  // Branch status and products
  logic [3:0][7:0] count;
  logic [3:0]      branch_init_done;
  logic [3:0]      branch_radio_idle;
  logic            radio_active;
  logic [3:0]      prod_valid;
  logic [127:0]    prod_word;

  // East edge
  logic        pil_valid;
  logic [31:0] pil_data;
  logic        out_ready;

  // ===========================================================================
  // Sequencer, pilot queue, combiner and output queue, connected as in the top
  // ===========================================================================

  wire  [2:0]   status_flags;
  wire          armed;
  wire          running;
  wire          init_done;
  wire  [15:0]  block_count;
  wire  [15:0]  skip_count;
  wire          adv_early;
  wire          start_early;
  wire          zero_old_early;
  wire          half_early;
  wire  [3:0]   cfg_out_exp;
  wire  [2:0]   cfg_mu;
  wire  [3:0]   cfg_w_exp;
  wire          adv;
  wire          blk_start;
  wire  [2:0]   cfg_nu;
  wire  [15:0]  cfg_dload;
  wire  [15:0]  cfg_pfloor;
  wire  [1:0]   refresh;
  wire          block_gate;
  wire  [3:0]   pil_count;
  wire          pil_in_valid;
  wire  [31:0]  pil_head;
  wire          pil_pop;
  wire          pil_flush;
  wire          pil_accept;
  wire  [31:0]  pil_word;
  wire          pil_ready;
  wire          wgt_rd_en;
  wire  [7:0]   wgt_rd_bin;
  wire  [127:0] wgt_word;
  wire  [2:0]   out_count;
  wire          sum_valid;
  wire  [35:0]  sum_data;
  wire  [7:0]   sum_bin;
  wire          product_window;
  wire          zero_en;
  wire  [7:0]   zero_addr;
  wire          out_valid;
  wire  [35:0]  out_data;
  wire  [7:0]   out_bin;

  fde_seq u_seq (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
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
    .branch_blk_count  (count),
    .branch_init_done  (branch_init_done),
    .branch_radio_idle (branch_radio_idle),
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
    .wgt_rd_data       (128'd0),
    .wgt_word          (wgt_word),
    .out_count         (out_count),
    .sum_valid         (sum_valid),
    .product_window    (product_window),
    .zero_en           (zero_en),
    .zero_addr         (zero_addr),
    .solver_wr_en      (1'b0),
    .cov_en            (1'b0),
    .test_hold         (1'b0),
    .test_zero         (1'b0)
  );

  fde_pilq u_pilq (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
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
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .window     (product_window),
    .prod_valid (prod_valid),
    .prod_word  (prod_word),
    .sum_valid  (sum_valid),
    .sum_data   (sum_data),
    .sum_bin    (sum_bin)
  );

  fde_outq u_outq (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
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
  // Register bank requests
  // ===========================================================================

  // Each request acts in the cycle given. ARM, STATUS and SKIP_COUNT are
  // one-cycle pulses; CTRL and the configuration change and stay.
  localparam int ARM          = 0;
  localparam int ENABLE       = 1;
  localparam int STATUS_CLEAR = 2;
  localparam int SKIP_CLEAR   = 3;
  localparam int CONFIG       = 4;

  typedef struct packed {
    int at;
    int kind;
    int value;
  } request_t;

  request_t requests [$];

  task automatic request(int at, int kind, int value);
    request_t entry;
    entry.at    = at;
    entry.kind  = kind;
    entry.value = value;
    requests.push_back(entry);
  endtask

  // Configuration written by a CONFIG request
  localparam logic [15:0] NEW_CONFIG = 16'h5263;
  localparam logic [15:0] NEW_DLOAD  = 16'd1000;
  localparam logic [15:0] NEW_PFLOOR = 16'd500;

  always @(negedge clk) begin
    if (rst_n) begin
      arm_pulse    = 1'b0;
      status_clear = 3'd0;
      skip_clear   = 1'b0;
      foreach (requests[index]) begin
        if (requests[index].at == cycle) begin
          case (requests[index].kind)
            ARM: begin
              arm_pulse = 1'b1;
              arm_start = 16'(requests[index].value);
            end
            ENABLE: begin
              ctrl_enable = requests[index].value[0];
            end
            STATUS_CLEAR: begin
              status_clear = 3'(requests[index].value);
            end
            SKIP_CLEAR: begin
              skip_clear = 1'b1;
            end
            default: begin
              config_word = NEW_CONFIG;
              dload       = NEW_DLOAD;
              pfloor      = NEW_PFLOOR;
            end
          endcase
        end
      end
    end
  end

  // ===========================================================================
  // Radio side of the four branches
  // ===========================================================================

  int lag [0:3];
  int complete_at [0:3];
  int radio_reset_at;
  int radio_reset_length;

  // The capture enable reaches the sequencer's input two cycles after a
  // core reset, through the top's synchronizer. A radio reset sets the
  // counts to 0 and the idle flags at once, and the capture enable falls on
  // the core side two cycles later.
  always @(negedge clk) begin
    if (rst_n) begin
      if (cycle == 2) begin
        radio_active = 1'b1;
      end
      if (cycle == radio_reset_at) begin
        branch_radio_idle = 4'hF;
        count             = '0;
      end
      if (cycle == radio_reset_at + 2) begin
        radio_active = 1'b0;
      end
      if (cycle == radio_reset_at + radio_reset_length) begin
        branch_radio_idle = 4'h0;
        for (int branch = 0; branch < 4; branch++) begin
          complete_at[branch] = cycle + RADIO_RESTART + BLOCK_PERIOD + lag[branch];
        end
      end
      if (cycle == radio_reset_at + radio_reset_length + RADIO_RESTART) begin
        radio_active = 1'b1;
      end
      for (int branch = 0; branch < 4; branch++) begin
        if (!branch_radio_idle[branch] && cycle == complete_at[branch]) begin
          count[branch]       = count[branch] + 8'd1;
          complete_at[branch] = complete_at[branch] + BLOCK_PERIOD;
        end
      end
    end
  end

  // ===========================================================================
  // Pilot source
  // ===========================================================================

  // From source_from on the source offers word after word, each holding
  // its index, and keeps a word until it is transferred
  int source_from;
  int word_index;
  int transfer_cycles [$];

  always @(negedge clk) begin
    if (rst_n) begin
      pil_valid = (source_from >= 0) && (cycle >= source_from);
      pil_data  = word_index;
      if (pil_valid && pil_ready) begin
        transfer_cycles.push_back(cycle);
        word_index++;
      end
    end
  end

  // ===========================================================================
  // Branch model: advance count, pops and product registers
  // ===========================================================================

  // Advance cycle c is the c-th cycle with adv high after the block start
  // cycle. A product register loads at the end of advance cycle
  // 2,157 + 8k, and prod_valid is high in the next clock cycle.
  logic in_block;
  logic commit_pending;
  int   advance;
  int   started;
  int   blocks_done;
  int   commit_bin;
  int   start_cycle [$];
  int   start_index [$];
  int   first_hold [$];
  int   first_product [$];
  int   popped_word [$];
  int   pops [$];
  int   commits [$];
  int   flushes;
  int   last_flush;

  always @(negedge clk) begin
    if (rst_n) begin
      prod_valid = 4'h0;
      if (commit_pending) begin
        prod_valid = 4'hF;
        for (int branch = 0; branch < 4; branch++) begin
          prod_word[32 * branch +: 32] = {16'(commit_bin), 16'(started - 1)};
        end
        if (commits[started - 1] == 0) begin
          first_product[started - 1] = cycle;
        end
        commits[started - 1]++;
        commit_pending = 1'b0;
      end

      if (blk_start) begin
        check(adv && !in_block, BENCH, "block start without advance or inside a block");
        in_block = 1'b1;
        advance  = 0;
        start_cycle.push_back(cycle);
        start_index.push_back(int'(block_count) - 1);
        first_hold.push_back(-1);
        first_product.push_back(-1);
        popped_word.push_back(-1);
        pops.push_back(0);
        commits.push_back(0);
        started++;
      end else if (in_block && adv) begin
        advance++;
      end else if (in_block && first_hold[started - 1] < 0) begin
        first_hold[started - 1] = advance;
      end

      if (in_block && adv) begin
        if (advance >= POP_FIRST && (advance - POP_FIRST) % 8 == 0 && (advance - POP_FIRST) / 8 < BINS) begin
          check(pil_pop, BENCH, "no pilot pop in a pop cycle");
          if (pops[started - 1] == 0) begin
            popped_word[started - 1] = int'(pil_head);
          end
          pops[started - 1]++;
        end
        if (advance >= COMMIT_FIRST && (advance - COMMIT_FIRST) % 8 == 0 && (advance - COMMIT_FIRST) / 8 < BINS) begin
          commit_pending = 1'b1;
          commit_bin     = (advance - COMMIT_FIRST) / 8;
        end
        if (advance == BLOCK_DONE) begin
          in_block = 1'b0;
          blocks_done++;
        end
      end

      // The radio hold of the first cycles after a core reset flushes the
      // empty queue once; flushes are counted after it
      if (pil_flush && cycle >= 100) begin
        flushes++;
        last_flush = cycle;
      end
    end
  end

  // ===========================================================================
  // Output sink and its checks
  // ===========================================================================

  // out_ready is low in cycles ready_low_from to ready_low_to - 1
  int          ready_low_from;
  int          ready_low_to;
  int          expected_bin;
  int          expected_block;
  int          arrivals_held;
  int          largest_count;
  logic        held_last;
  logic        arrival_last;
  logic [35:0] data_last;
  logic [7:0]  bin_last;
  logic [2:0]  count_last;

  always @(negedge clk) begin
    if (rst_n) begin
      out_ready = !(cycle >= ready_low_from && cycle < ready_low_to);

      // A held bin stays, and a bin arriving behind it is stored
      if (held_last) begin
        check(out_valid && out_data == data_last && out_bin == bin_last, OUT_READY_LOW_AT_BIN,
              "the held bin changed while out_ready was low");
      end
      if (arrival_last) begin
        check(out_count == count_last + 3'd1, OUT_READY_LOW_AT_BIN, "a bin arriving behind a held bin was not stored");
      end
      held_last    = out_valid && !out_ready;
      arrival_last = held_last && sum_valid;
      arrivals_held += arrival_last ? 1 : 0;
      data_last    = out_data;
      bin_last     = out_bin;
      count_last   = out_count;
      if (int'(out_count) > largest_count) begin
        largest_count = int'(out_count);
      end

      // Bins leave in order, each block whole
      if (out_valid && out_ready) begin
        check(int'(out_bin) == expected_bin % BINS && out_data == {18'(4 * expected_bin), 18'(4 * expected_block)},
              OUTPUT_ORDER, $sformatf("bin %0d data %h, expected bin %0d of block %0d", out_bin, out_data,
                                      expected_bin, expected_block));
        expected_bin++;
        if (expected_bin == BINS) begin
          expected_bin = 0;
          expected_block++;
        end
      end
    end
  end

  // ===========================================================================
  // Scenario steps
  // ===========================================================================

  // Core reset of the units, bench state cleared; the release is cycle 0.
  // lag_other delays the blocks of branches 1 to 3.
  task automatic restart(int lag_other);
    @(negedge clk);
    rst_n             = 1'b0;
    ctrl_enable       = 1'b0;
    arm_pulse         = 1'b0;
    arm_start         = 16'd0;
    config_word       = 16'hC434;
    dload             = 16'd64;
    pfloor            = 16'd16;
    status_clear      = 3'd0;
    skip_clear        = 1'b0;
    count             = '0;
    branch_init_done  = 4'h0;
    branch_radio_idle = 4'h0;
    radio_active      = 1'b0;
    prod_valid        = 4'h0;
    prod_word         = 128'd0;
    pil_valid         = 1'b0;
    pil_data          = 32'd0;
    out_ready         = 1'b1;
    for (int branch = 0; branch < 4; branch++) begin
      lag[branch]         = (branch == 0) ? 0 : lag_other;
      complete_at[branch] = FIRST_COMPLETE + lag[branch];
    end
    radio_reset_at     = -100;
    radio_reset_length = 0;
    source_from        = -1;
    word_index         = 0;
    ready_low_from     = -1;
    ready_low_to       = -1;
    in_block           = 1'b0;
    commit_pending     = 1'b0;
    advance            = 0;
    started            = 0;
    blocks_done        = 0;
    flushes            = 0;
    last_flush         = -1;
    expected_bin       = 0;
    expected_block     = 0;
    arrivals_held      = 0;
    largest_count      = 0;
    held_last          = 1'b0;
    arrival_last       = 1'b0;
    requests.delete();
    transfer_cycles.delete();
    start_cycle.delete();
    start_index.delete();
    first_hold.delete();
    first_product.delete();
    popped_word.delete();
    pops.delete();
    commits.delete();
    repeat (3) @(negedge clk);
    rst_n            = 1'b1;
    cycle            = 0;
    branch_init_done = 4'hF;
  endtask

  // Returns at the falling edge in cycle target
  task automatic at(int target);
    if (cycle > target) begin
      check(1'b0, BENCH, $sformatf("step for cycle %0d came too late", target));
    end
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  // Runs until a condition holds or a limit passes; the caller loops
  task automatic next_cycle(int limit, int index, string what);
    if (cycle >= limit) begin
      check(1'b0, index, $sformatf("%s not seen by cycle %0d", what, limit));
    end
    @(negedge clk);
  endtask

  // A block ran whole: every pop and product, then the end of its plan
  task automatic expect_whole_block(int block, int index);
    int limit;
    limit = cycle + 6000;
    while (blocks_done <= block && cycle < limit) begin
      @(negedge clk);
    end
    check(blocks_done > block, index, $sformatf("block %0d did not finish", block));
    check(pops[block] == BINS && commits[block] == BINS, index,
          $sformatf("block %0d took %0d pilot words and loaded %0d products", block, pops[block], commits[block]));
  endtask

  // Disarmed within a few cycles of the block end
  task automatic expect_disarm_after_block(int index);
    repeat (4) @(negedge clk);
    check(!armed, index, "pilot still armed after the block");
    check(flushes > 0, index, "no flush after the block");
  endtask

  // ===========================================================================
  // STATUS and SKIP_COUNT clears against a skip and a radio disarm
  // ===========================================================================

  task automatic case_status_and_skip();
    int skip_at;
    int radio_at;

    // Branches 1 to 3 trail by 300 cycles, so block 0 is skipped with the
    // skew flag. The dry run finds the skip cycle.
    restart(300);
    request(300, ARM, 0);
    request(300, ENABLE, 1);
    while (skip_count == 16'd0) begin
      next_cycle(2000, BENCH, "skip");
    end
    skip_at = cycle - 1;
    check(status_flags[0], STATUS_CLEAR_MEETS_SET, "no skew flag with the skip");

    // Clear of the flag in the skip cycle, and of the count the cycle before
    restart(300);
    request(300, ARM, 0);
    request(300, ENABLE, 1);
    request(skip_at, STATUS_CLEAR, 1);
    request(skip_at - 1, SKIP_CLEAR, 0);
    at(skip_at + 1);
    check(skip_count == 16'd1, SKIP_CLEAR_MEETS_SKIP, "skip after the clear not counted");
    check(status_flags[0], STATUS_CLEAR_MEETS_SET, "skew flag cleared in the cycle it sets");
    at(skip_at + 4);
    check(status_flags[0], STATUS_CLEAR_MEETS_SET, "skew flag cleared in the cycle it sets");

    // Clear of the count in the skip cycle, and of the flag the cycle after
    restart(300);
    request(300, ARM, 0);
    request(300, ENABLE, 1);
    request(skip_at + 1, STATUS_CLEAR, 1);
    request(skip_at, SKIP_CLEAR, 0);
    at(skip_at + 1);
    check(skip_count == 16'd0, SKIP_CLEAR_MEETS_SKIP, "skip counted in the cycle of the clear");
    check(status_flags[0], STATUS_CLEAR_MEETS_SET, "no skew flag with the skip");
    at(skip_at + 2);
    check(!status_flags[0], STATUS_CLEAR_MEETS_SET, "skew flag not cleared the cycle after it set");
    check(skip_count == 16'd0, SKIP_CLEAR_MEETS_SKIP, "skip counted in the cycle of the clear");

    // Clear of the count the cycle after the skip
    restart(300);
    request(300, ARM, 0);
    request(300, ENABLE, 1);
    request(skip_at + 1, SKIP_CLEAR, 0);
    at(skip_at + 1);
    check(skip_count == 16'd1, SKIP_CLEAR_MEETS_SKIP, "skip not counted");
    at(skip_at + 2);
    check(skip_count == 16'd0, SKIP_CLEAR_MEETS_SKIP, "count not cleared the cycle after the skip");

    // Radio-reset flag: armed and idle when the radio reset comes
    restart(0);
    request(300, ARM, 5);
    request(300, ENABLE, 1);
    radio_reset_at     = 1000;
    radio_reset_length = 40;
    while (!status_flags[2]) begin
      next_cycle(1200, BENCH, "radio-reset flag");
    end
    radio_at = cycle - 1;
    check(!armed, STATUS_CLEAR_MEETS_SET, "pilot armed after the radio disarm");

    restart(0);
    request(300, ARM, 5);
    request(300, ENABLE, 1);
    request(radio_at, STATUS_CLEAR, 4);
    radio_reset_at     = 1000;
    radio_reset_length = 40;
    at(radio_at + 1);
    check(status_flags[2], STATUS_CLEAR_MEETS_SET, "radio-reset flag cleared in the cycle it sets");
    at(radio_at + 4);
    check(status_flags[2], STATUS_CLEAR_MEETS_SET, "radio-reset flag cleared in the cycle it sets");

    restart(0);
    request(300, ARM, 5);
    request(300, ENABLE, 1);
    request(radio_at + 1, STATUS_CLEAR, 4);
    radio_reset_at     = 1000;
    radio_reset_length = 40;
    at(radio_at + 2);
    check(!status_flags[2], STATUS_CLEAR_MEETS_SET, "radio-reset flag not cleared the cycle after it set");
    $display("seq bench: skip in cycle %0d, radio-reset flag set in cycle %0d", skip_at, radio_at);
  endtask

  // ===========================================================================
  // ARM while armed, and ARM behind n
  // ===========================================================================

  task automatic case_arm_while_armed();
    int words_before;

    // Armed with S = 2, the queue full; S = 3 written before block 0 ends
    restart(0);
    source_from = 250;
    request(300, ARM, 2);
    request(300, ENABLE, 1);
    request(650, ARM, 3);
    at(649);
    words_before = int'(pil_count);
    check(words_before == 8, BENCH, $sformatf("pilot queue holds %0d words before the second arm", words_before));
    at(652);
    check(armed && int'(pil_count) == words_before, ARM_WHILE_ARMED, "second arm disarmed or changed the queue");
    while (started == 0) begin
      next_cycle(20000, ARM_WHILE_ARMED, "block start");
    end
    check(start_index[0] == 3, ARM_WHILE_ARMED, $sformatf("first block started is %0d, not 3", start_index[0]));
    check(flushes == 0, ARM_WHILE_ARMED, "pilot queue flushed");
    while (pops[0] == 0) begin
      next_cycle(cycle + 3000, ARM_WHILE_ARMED, "first pop");
    end
    check(popped_word[0] == 0, ARM_WHILE_ARMED,
          $sformatf("block 3 took word %0d first, not the first word sent", popped_word[0]));

    // S = 3 written while block 0 runs: block 0 keeps its words, and block 3
    // takes the words that follow them
    restart(0);
    source_from = 250;
    request(300, ARM, 0);
    request(300, ENABLE, 1);
    request(2000, ARM, 3);
    at(2002);
    check(started == 1 && armed, ARM_WHILE_ARMED, "block 0 not running or pilot disarmed");
    expect_whole_block(0, ARM_WHILE_ARMED);
    while (started < 2) begin
      next_cycle(16000, ARM_WHILE_ARMED, "second block start");
    end
    check(start_index[1] == 3 && flushes == 0, ARM_WHILE_ARMED,
          $sformatf("second block started is %0d, not 3, or the queue was flushed", start_index[1]));
    while (pops[1] == 0) begin
      next_cycle(cycle + 3000, ARM_WHILE_ARMED, "first pop of block 3");
    end
    check(popped_word[0] == 0 && popped_word[1] == BINS, ARM_WHILE_ARMED,
          $sformatf("blocks 0 and 3 took words %0d and %0d first, not 0 and 256", popped_word[0], popped_word[1]));
  endtask

  // ===========================================================================
  // ARM held through a core reset
  // ===========================================================================

  // Cycle 0 here is the first cycle out of reset, cycle 2 of the
  // specification's count. The register bank performs a request held
  // through a core reset in cycle 2 here, and its pulse comes in cycle 3.
  task automatic case_arm_after_core_reset();
    restart(0);
    request(3, ARM, 0);
    at(6);
    check(!armed, ARM_AFTER_CORE_RESET, "ARM held through a core reset stood");
    restart(0);
    request(4, ARM, 0);
    at(6);
    check(armed, ARM_AFTER_CORE_RESET, "ARM one cycle after the first possible one did not arm");
  endtask

  task automatic case_arm_behind_n();

    // Blocks 0 and 1 pass over while disarmed, so n is 2 at cycle 5,400
    restart(0);
    source_from = 250;
    request(5400, ARM, 1);
    request(5410, STATUS_CLEAR, 2);
    request(5420, ARM, 4);
    request(5430, ARM, 1);
    request(5440, ENABLE, 1);
    at(5399);
    check(block_count == 16'd2, BENCH, $sformatf("n is %0d, not 2", block_count));
    at(5401);
    check(status_flags[1] && !armed, ARM_BEHIND_N, "arm behind n while disarmed");
    at(5405);
    check(!pil_ready && !armed, ARM_BEHIND_N, "pilot armed by an arm behind n");
    at(5412);
    check(!status_flags[1], BENCH, "arm-late flag not cleared");
    at(5421);
    check(armed && !status_flags[1], ARM_BEHIND_N, "arm ahead of n did not arm");
    at(5431);
    check(armed && status_flags[1], ARM_BEHIND_N, "arm behind n while armed");
    while (started == 0) begin
      next_cycle(20000, ARM_BEHIND_N, "block start");
    end
    check(start_index[0] == 4, ARM_BEHIND_N, $sformatf("first block started is %0d, not 4", start_index[0]));

    // n - S of 32,767 is late, 32,768 counts as ahead, and S = n arms
    restart(0);
    source_from = 250;
    request(300, ARM, 32769);
    request(310, STATUS_CLEAR, 2);
    request(320, ARM, 32768);
    request(330, ENABLE, 1);
    request(800, ARM, 1);
    at(301);
    check(status_flags[1] && !armed, ARM_BEHIND_N, "n - S = 32,767 did not count as behind");
    at(321);
    check(armed && !status_flags[1], ARM_BEHIND_N, "n - S = 32,768 did not arm");
    at(799);
    check(started == 0 && block_count == 16'd1, ARM_BEHIND_N, "block 0 not passed over before S = 32,768");
    at(801);
    check(armed && !status_flags[1], ARM_BEHIND_N, "S = n did not arm");
    while (started == 0) begin
      next_cycle(7000, ARM_BEHIND_N, "block start");
    end
    check(start_index[0] == 1, ARM_BEHIND_N, $sformatf("first block started is %0d, not 1", start_index[0]));
  endtask

  // ===========================================================================
  // ARM with S = n against block n's pass-over
  // ===========================================================================

  // The arm and the pass-over of block n may act in either order, but the
  // outcome must fit one of them: block n starts with its own pilot words,
  // or the arm-late flag sets and the armed state and start block stay as
  // they were. The arm's pulse comes from three cycles before the
  // pass-over cycle D to one cycle after it, first with the pilot not
  // armed and then armed with S = 2.
  task automatic case_arm_meets_pass_over();
    int pass_at;
    int first_start;
    bit flag;

    // The dry run finds D, the cycle whose pass-over moves n from 0 to 1
    restart(0);
    source_from = 250;
    request(300, ENABLE, 1);
    while (block_count == 16'd0) begin
      next_cycle(1000, BENCH, "pass-over of block 0");
    end
    pass_at = cycle - 1;
    check(started == 0, BENCH, "block 0 started while the pilot was not armed");

    for (int armed_before = 0; armed_before < 2; armed_before++) begin
      for (int offset = -3; offset <= 1; offset++) begin
        restart(0);
        source_from = 250;
        request(300, ENABLE, 1);
        if (armed_before != 0) begin
          request(300, ARM, 2);
        end
        request(pass_at + offset, ARM, 0);
        at(pass_at + offset + 1);
        flag = status_flags[1];
        first_start = (armed_before != 0 || !flag) ? 0 : -1;
        if (first_start >= 0) begin
          while (pops.size() == 0 || pops[0] == 0) begin
            next_cycle(pass_at + 3 * BLOCK_PERIOD, ARM_MEETS_PASS_OVER, "first pop");
          end
        end else begin
          at(pass_at + 2 * BLOCK_PERIOD);
        end
        if (!flag) begin
          check(start_index.size() > 0 && start_index[0] == 0 && popped_word[0] == 0, ARM_MEETS_PASS_OVER,
                $sformatf("arm of S = 0 in cycle D%0d stood, but the first block started is %0d with word %0d",
                          offset, (start_index.size() > 0) ? start_index[0] : -1,
                          (popped_word.size() > 0) ? popped_word[0] : -1));
        end else if (armed_before == 0) begin
          check(!armed && started == 0, ARM_MEETS_PASS_OVER,
                $sformatf("arm of S = 0 in cycle D%0d set the arm-late flag, but the pilot is armed", offset));
        end else begin
          check(start_index.size() > 0 && start_index[0] == 2 && popped_word[0] == 0, ARM_MEETS_PASS_OVER,
                $sformatf("arm of S = 0 in cycle D%0d set the arm-late flag, but S = 2 did not start first", offset));
        end
        // Far from D the outcome is fixed
        if (offset == -3) begin
          check(!flag, ARM_MEETS_PASS_OVER, "arm three cycles before the pass-over was late");
        end
        if (offset == 1) begin
          check(flag, ARM_MEETS_PASS_OVER, "arm one cycle after the pass-over was not late");
        end
        $display("seq bench: arm of S = 0 in cycle D%0d, armed before %0d: %s", offset, armed_before,
                 flag ? "late" : "armed");
      end
    end
    $display("seq bench: pass-over of block 0 in cycle D = %0d", pass_at);
  endtask

  // ===========================================================================
  // ARM against a stop and a radio disarm
  // ===========================================================================

  task automatic case_arm_meets_stop();
    int stop_at;

    // ARM written while a stop is pending in a running block
    restart(0);
    source_from = 250;
    request(300, ARM, 0);
    request(300, ENABLE, 1);
    request(1500, ENABLE, 0);
    request(2000, ARM, 7);
    at(2002);
    check(started == 1 && armed, ARM_MEETS_STOP, "block not running or pilot disarmed during the stop");
    expect_whole_block(0, ARM_MEETS_STOP);
    expect_disarm_after_block(ARM_MEETS_STOP);
    at(5700);
    check(started == 1 && !armed, ARM_MEETS_STOP, "ARM before the disarm stood");

    // Stop with no block running; the dry run finds the disarm cycle
    restart(0);
    request(300, ARM, 3);
    request(300, ENABLE, 1);
    request(400, ENABLE, 0);
    at(401);
    while (armed) begin
      next_cycle(500, BENCH, "stop disarm");
    end
    stop_at = cycle - 1;
    check(pil_flush, BENCH, "no flush after the disarm");

    restart(0);
    request(300, ARM, 3);
    request(300, ENABLE, 1);
    request(400, ENABLE, 0);
    request(stop_at, ARM, 3);
    at(stop_at + 1);
    check(!armed, ARM_MEETS_STOP, "ARM in the disarm cycle won");
    at(stop_at + 5);
    check(!armed && !pil_ready, ARM_MEETS_STOP, "ARM in the disarm cycle won");

    restart(0);
    request(300, ARM, 3);
    request(300, ENABLE, 1);
    request(400, ENABLE, 0);
    request(stop_at + 1, ARM, 3);
    at(stop_at + 2);
    check(armed && !pil_ready, ARM_MEETS_STOP, "ARM after the disarm cycle did not arm");
    at(stop_at + 3);
    check(armed && pil_ready, ARM_MEETS_STOP, "pilot_ready not back two cycles after the arm");
    $display("seq bench: stop disarm in cycle %0d", stop_at);
  endtask

  task automatic case_arm_meets_radio_disarm();
    int flush_end;

    // The dry run finds the last flush of the radio disarm
    restart(0);
    request(300, ARM, 5);
    request(300, ENABLE, 1);
    radio_reset_at     = 1000;
    radio_reset_length = 40;
    at(1300);
    flush_end = last_flush;
    check(flush_end > 1040 && !armed, BENCH, "no radio disarm");

    for (int trial = 0; trial < 3; trial++) begin
      restart(0);
      request(300, ARM, 5);
      request(300, ENABLE, 1);
      request((trial == 0) ? 1010 : flush_end - 2 + trial, ARM, 5);
      radio_reset_at     = 1000;
      radio_reset_length = 40;
      at(flush_end + 1);
      if (trial < 2) begin
        check(!armed, ARM_MEETS_RADIO_DISARM, $sformatf("ARM in cycle %0d stood against the radio disarm",
                                                        (trial == 0) ? 1010 : flush_end - 1));
      end else begin
        check(armed, ARM_MEETS_RADIO_DISARM, "ARM after the last disarm cycle did not arm");
      end
      at(flush_end + 5);
      check(armed == (trial == 2), ARM_MEETS_RADIO_DISARM, "armed state changed after the radio disarm");
    end
    $display("seq bench: radio disarm flushes end in cycle %0d", flush_end);
  endtask

  // ===========================================================================
  // Enable bit against a running block and a start decision
  // ===========================================================================

  task automatic case_enable_cleared_and_set();
    restart(0);
    source_from = 250;
    request(300, ARM, 0);
    request(300, ENABLE, 1);
    request(1500, ENABLE, 0);
    request(1520, ENABLE, 1);
    at(1530);
    check(started == 1 && armed, ENABLE_CLEARED_AND_SET, "block not running or pilot disarmed");
    expect_whole_block(0, ENABLE_CLEARED_AND_SET);
    expect_disarm_after_block(ENABLE_CLEARED_AND_SET);
    at(5700);
    check(started == 1 && block_count == 16'd2, ENABLE_CLEARED_AND_SET, "block 1 not passed over after the stop");
  endtask

  task automatic case_enable_and_config_at_start();
    int decide_at;

    // The dry run finds the cycle of the start decision
    restart(0);
    source_from = 250;
    request(300, ARM, 0);
    request(300, ENABLE, 1);
    while (!start_early) begin
      next_cycle(1000, BENCH, "start decision");
    end
    decide_at = cycle - 1;

    // Enable cleared in the decision cycle: the block runs whole
    restart(0);
    source_from = 250;
    request(300, ARM, 0);
    request(300, ENABLE, 1);
    request(decide_at, ENABLE, 0);
    at(decide_at + 1);
    check(start_early, ENABLE_CLEARED_AT_START, "no start with the enable cleared in the decision cycle");
    expect_whole_block(0, ENABLE_CLEARED_AT_START);
    expect_disarm_after_block(ENABLE_CLEARED_AT_START);
    at(5700);
    check(started == 1, ENABLE_CLEARED_AT_START, "a block started after the stop");

    // Enable cleared the cycle before: the block is passed over
    restart(0);
    source_from = 250;
    request(300, ARM, 0);
    request(300, ENABLE, 1);
    request(decide_at - 1, ENABLE, 0);
    at(decide_at + 1);
    check(!start_early, ENABLE_CLEARED_AT_START, "start with the enable cleared the cycle before the decision");
    at(decide_at + 10);
    check(started == 0 && block_count == 16'd1 && !armed, ENABLE_CLEARED_AT_START,
          "block 0 not passed over, or the pilot still armed");

    // Configuration changed in the decision cycle is used by the block
    restart(0);
    source_from = 250;
    request(300, ARM, 0);
    request(300, ENABLE, 1);
    request(decide_at, CONFIG, 0);
    at(decide_at + 1);
    check({cfg_w_exp, 1'b0, cfg_nu, 1'b0, cfg_mu, cfg_out_exp} == NEW_CONFIG && cfg_dload == NEW_DLOAD &&
          cfg_pfloor == NEW_PFLOOR, CONFIG_AT_START, "block started without the configuration of its decision cycle");

    // and one cycle later is not
    restart(0);
    source_from = 250;
    request(300, ARM, 0);
    request(300, ENABLE, 1);
    request(decide_at + 1, CONFIG, 0);
    at(decide_at + 1);
    check({cfg_w_exp, 1'b0, cfg_nu, 1'b0, cfg_mu, cfg_out_exp} == 16'hC434 && cfg_dload == 16'd64 &&
          cfg_pfloor == 16'd16, CONFIG_AT_START, "block took a configuration written after its decision");
    at(decide_at + 20);
    check({cfg_w_exp, 1'b0, cfg_nu, 1'b0, cfg_mu, cfg_out_exp} == 16'hC434, CONFIG_AT_START,
          "configuration changed inside the block");
    $display("seq bench: start decision in cycle %0d", decide_at);
  endtask

  task automatic case_enable_after_block_s();

    // Armed with S = 1 and the enable clear until block 1 has passed
    restart(0);
    source_from = 250;
    request(300, ARM, 1);
    request(6000, ENABLE, 1);
    at(6000);
    check(started == 0 && block_count == 16'd2, ENABLE_AFTER_BLOCK_S, "block 0 or 1 not passed over");
    while (pops.size() == 0 || pops[0] == 0) begin
      next_cycle(13000, ENABLE_AFTER_BLOCK_S, "first pop");
    end
    check(start_index[0] == 2, ENABLE_AFTER_BLOCK_S, $sformatf("first block started is %0d, not 2", start_index[0]));
    check(popped_word[0] == 0, ENABLE_AFTER_BLOCK_S,
          $sformatf("block 2 took word %0d first, not the first word sent", popped_word[0]));
  endtask

  // ===========================================================================
  // Radio reset at a count change and inside a block
  // ===========================================================================

  task automatic case_radio_reset();
    int offsets [0:5] = '{0, 1, 2, 3, 4, 1000};
    int index;

    // The radio reset comes k cycles after block 0's count change. It sets
    // the counts back to 0, so the change is never seen for k = 0.
    foreach (offsets[trial]) begin
      index = (offsets[trial] < 1000) ? RADIO_RESET_AT_COUNT : RADIO_RESET_IN_BLOCK;
      restart(0);
      source_from = 250;
      request(300, ARM, 0);
      request(300, ENABLE, 1);
      radio_reset_at     = FIRST_COMPLETE + offsets[trial];
      radio_reset_length = 40;
      at(FIRST_COMPLETE + offsets[trial] + 100);
      if (started != 0) begin
        expect_whole_block(0, index);
        expect_disarm_after_block(index);
      end else begin
        check(!armed, index, "pilot armed after the radio disarm");
      end
      check(status_flags[2], index, "no radio-reset flag");
      check((started != 0) == (offsets[trial] >= 3), index,
            $sformatf("radio reset %0d cycles after the count: %0d blocks started", offsets[trial], started));
      $display("seq bench: radio reset %0d cycles after the count change, %0d blocks started", offsets[trial],
               started);
    end
  endtask

  // ===========================================================================
  // Pilot word transferred in the cycle of a flush
  // ===========================================================================

  task automatic case_pilot_word_at_flush();
    int flush_at;
    int first_after;

    restart(0);
    request(300, ARM, 5);
    request(300, ENABLE, 1);
    request(400, ENABLE, 0);
    at(400);
    while (!pil_flush) begin
      next_cycle(500, BENCH, "flush");
    end
    flush_at = cycle;

    // The source starts three cycles before the stop disarms, and the
    // pilot is armed again with S = 1 after the flush
    restart(0);
    source_from = flush_at - 4;
    request(300, ARM, 5);
    request(300, ENABLE, 1);
    request(400, ENABLE, 0);
    request(flush_at + 20, ENABLE, 1);
    request(flush_at + 21, ARM, 1);
    at(flush_at);
    check(pil_flush && pil_ready && pil_valid, PILOT_WORD_AT_FLUSH, "no transfer in the flush cycle");
    at(flush_at + 1);
    check(!pil_ready && pil_count == 4'd0 && !pil_in_valid, PILOT_WORD_AT_FLUSH, "words kept over the flush");
    at(flush_at + 21);
    check(!pil_ready, PILOT_WORD_AT_FLUSH, "pil_ready high while disarmed");
    first_after = -1;
    while (pops.size() == 0 || pops[0] == 0) begin
      next_cycle(9000, PILOT_WORD_AT_FLUSH, "first pop");
    end
    foreach (transfer_cycles[index]) begin
      if (first_after < 0 && transfer_cycles[index] > flush_at + 21) begin
        first_after = index;
      end
    end
    check(transfer_cycles.size() > 5 && transfer_cycles[4] == flush_at, BENCH, "source timing");
    check(start_index[0] == 1 && popped_word[0] == first_after, PILOT_WORD_AT_FLUSH,
          $sformatf("block %0d took word %0d first, not word %0d", start_index[0], popped_word[0], first_after));
  endtask

  // ===========================================================================
  // out_ready low across a block boundary
  // ===========================================================================

  task automatic case_out_ready_low_at_block();
    int free_start;
    int free_product;

    // The dry run gives the start of block 1 and its first product with
    // out_ready high
    restart(0);
    source_from = 250;
    request(300, ARM, 0);
    request(300, ENABLE, 1);
    while (commits.size() < 2 || commits[1] == 0) begin
      next_cycle(12000, BENCH, "first product of block 1");
    end
    free_start   = start_cycle[1];
    free_product = first_product[1];

    // out_ready low from just before block 0's bin 251 reaches the port, so
    // that its last five bins fill the queue, until after block 1's first
    // product
    restart(0);
    source_from    = 250;
    request(300, ARM, 0);
    request(300, ENABLE, 1);
    while (started == 0) begin
      next_cycle(1000, BENCH, "block 0 start");
    end
    ready_low_from = start_cycle[0] + COMMIT_FIRST + 8 * 251 + 3;
    ready_low_to   = free_start + COMMIT_FIRST + 200;
    while (expected_block < 2) begin
      next_cycle(16000, OUT_READY_LOW_AT_BLOCK, "both blocks out");
    end
    check(start_cycle[1] == free_start, OUT_READY_LOW_AT_BLOCK,
          $sformatf("block 1 started in cycle %0d, not %0d", start_cycle[1], free_start));
    check(first_hold[1] == COMMIT_FIRST - 1, OUT_READY_LOW_AT_BLOCK,
          $sformatf("block 1 first held after advance cycle %0d, not before its first product", first_hold[1]));
    check(first_product[1] > free_product, OUT_READY_LOW_AT_BLOCK, "first product of block 1 not held");
    check(largest_count == 5 && arrivals_held > 0, OUT_READY_LOW_AT_BIN,
          $sformatf("queue held %0d bins at most, %0d arrived behind a held bin", largest_count, arrivals_held));
    $display("seq bench: block 1 starts in cycle %0d either way, first product in cycle %0d, %0d with out_ready low",
             free_start, free_product, first_product[1]);
    $display("seq bench: %0d bins arrived behind a held bin, queue held %0d at most", arrivals_held, largest_count);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    for (int index = 0; index < CASES; index++) begin
      case_checks[index] = 0;
      case_errors[index] = 0;
    end

    case_status_and_skip();
    case_arm_while_armed();
    case_arm_behind_n();
    case_arm_after_core_reset();
    case_arm_meets_pass_over();
    case_arm_meets_stop();
    case_arm_meets_radio_disarm();
    case_enable_cleared_and_set();
    case_enable_and_config_at_start();
    case_enable_after_block_s();
    case_radio_reset();
    case_pilot_word_at_flush();
    case_out_ready_low_at_block();

    for (int index = 0; index < CASES; index++) begin
      $display("seq bench: case %s, %0d checks, %0d failed", case_name(index), case_checks[index], case_errors[index]);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL seq: %0d checks failed", errors);
    end
    $display("PASS seq: %0d cases", CASES - 1);
    $finish;
  end

  // Watchdog
  initial begin
    #5000000;
    $fatal(1, "FAIL seq: time-out in cycle %0d", cycle);
  end

endmodule
