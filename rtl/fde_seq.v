// ===========================================================================
// fde_seq.v  Block sequencer, advance enable and MAC pass feed
// ===========================================================================

module fde_seq (
  input          clk,
  input          rst_n,
  input          scan_en,

  // register bank
  input          ctrl_enable,
  input          arm_pulse,
  input  [15:0]  arm_start,
  input  [15:0]  config_word,
  input  [15:0]  dload,
  input  [15:0]  pfloor,
  input  [2:0]   status_clear,
  input          skip_clear,
  output [2:0]   status_flags,
  output         armed,
  output         running,
  output         init_done,
  output [15:0]  block_count,
  output [15:0]  skip_count,

  // branch status, straight from the branch ports
  input  [31:0]  branch_blk_count,
  input  [3:0]   branch_init_done,
  input  [3:0]   branch_radio_idle,
  input          radio_active,

  // branch commands, one cycle early
  output         adv_early,
  output         start_early,
  output         zero_old_early,
  output         half_early,
  output [3:0]   cfg_out_exp,
  output [2:0]   cfg_mu,
  output [3:0]   cfg_w_exp,

  // top units, in the advance cycle itself
  output         adv,
  output         blk_start,
  output [2:0]   cfg_nu,
  output [15:0]  cfg_dload,
  output [15:0]  cfg_pfloor,
  output [1:0]   refresh,
  output         block_gate,

  // pilot queue
  input  [3:0]   pil_count,
  input          pil_in_valid,
  input  [31:0]  pil_head,
  output         pil_pop,
  output         pil_flush,
  output         pil_accept,
  output [31:0]  pil_word,

  // weight memories
  output         wgt_rd_en,
  output [7:0]   wgt_rd_bin,
  input  [127:0] wgt_rd_data,
  output [127:0] wgt_word,

  // output queue
  input  [2:0]   out_count,
  input          sum_valid,
  output         product_window,

  // zeroing pass of the top memories
  output         zero_en,
  output [7:0]   zero_addr,

  // memory test: held from its start until its zeroing pass
  input          test_hold,
  input          test_zero,

  // schedule activity of the top units
  input          solver_wr_en,
  input          cov_en
);

  // ===========================================================================
  // Schedule constants, advance cycles from the block start
  // ===========================================================================

  localparam [12:0] BLOCK_DONE   = 13'd4472;
  localparam [12:0] POP_FIRST    = 13'd2149;
  localparam [12:0] POP_LAST     = 13'd4189;
  localparam [12:0] READ_FIRST   = 13'd2150;
  localparam [12:0] READ_LAST    = 13'd4190;
  localparam [12:0] LOAD_FIRST   = 13'd2151;
  localparam [12:0] LOAD_LAST    = 13'd4191;
  localparam [12:0] COMMIT_FIRST = 13'd2157;
  localparam [12:0] COMMIT_LAST  = 13'd4197;
  localparam [12:0] WINDOW_FIRST = 13'd2152;
  localparam [12:0] LAST_ACTIVE  = 13'd4479;
  localparam [12:0] FIRST_ACTIVE = 13'd8;

  // Three register stages lie between a branch's count and the action
  // stage, so an age of 125 there is 128 cycles after the branch.
  localparam [7:0]  AGE_LIMIT    = 8'd125;

  // Output register plus four queue entries
  localparam [3:0]  OUT_DEPTH    = 4'd5;

  // Register reset values
  localparam [15:0] CONFIG_RESET = 16'hC434;
  localparam [15:0] DLOAD_RESET  = 16'd64;
  localparam [15:0] PFLOOR_RESET = 16'd16;

  // Bits 7 and 11 of CONFIG hold no field
  wire unused_config;

  assign unused_config = &{1'b0, config_word[11], config_word[7]};

  // ===========================================================================
  // Branch status input registers
  // ===========================================================================

  reg  [31:0] blk_count_q;
  reg  [3:0]  branch_init_q;
  reg  [3:0]  radio_idle_q;
  reg         radio_active_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_count_q    <= 32'd0;
      branch_init_q  <= 4'd0;
      radio_idle_q   <= 4'hF;
      radio_active_q <= 1'b0;
    end else begin
      blk_count_q    <= branch_blk_count;
      branch_init_q  <= branch_init_done;
      radio_idle_q   <= branch_radio_idle;
      radio_active_q <= radio_active;
    end
  end

  // ===========================================================================
  // Zeroing pass after core reset and after a memory test
  // ===========================================================================

  // A pass ends with the address back at 0, where the next one starts
  reg        zero_busy_q;
  reg  [7:0] zero_addr_q;
  reg        init_done_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_busy_q <= 1'b1;
      zero_addr_q <= 8'd0;
    end else if (zero_busy_q) begin
      zero_addr_q <= zero_addr_q + 8'd1;
      if (zero_addr_q == 8'hFF) begin
        zero_busy_q <= 1'b0;
      end
    end else if (test_zero) begin
      zero_busy_q <= 1'b1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done_q <= 1'b0;
    end else begin
      init_done_q <= !zero_busy_q && (&branch_init_q) && !test_hold;
    end
  end

  assign zero_en   = zero_busy_q;
  assign zero_addr = zero_addr_q;

  // ===========================================================================
  // Hold while initializing or while the radio side is in reset
  // ===========================================================================

  wire radio_hold;
  wire action_hold;

  assign radio_hold  = !radio_active_q || (|radio_idle_q);
  assign action_hold = !init_done_q || radio_hold;

  // ===========================================================================
  // Newest complete block and its age
  // ===========================================================================

  reg  [7:0] newest_q;
  reg  [7:0] age_q;

  wire [7:0] count0;
  wire [7:0] count1;
  wire [7:0] count2;
  wire [7:0] count3;
  wire [7:0] ahead0;
  wire [7:0] ahead1;
  wire [7:0] ahead2;
  wire [7:0] ahead3;
  wire [3:0] ahead;

  assign count0 = blk_count_q[7:0];
  assign count1 = blk_count_q[15:8];
  assign count2 = blk_count_q[23:16];
  assign count3 = blk_count_q[31:24];

  assign ahead0 = count0 - newest_q;
  assign ahead1 = count1 - newest_q;
  assign ahead2 = count2 - newest_q;
  assign ahead3 = count3 - newest_q;

  assign ahead[0] = (ahead0 != 8'd0) && !ahead0[7];
  assign ahead[1] = (ahead1 != 8'd0) && !ahead1[7];
  assign ahead[2] = (ahead2 != 8'd0) && !ahead2[7];
  assign ahead[3] = (ahead3 != 8'd0) && !ahead3[7];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_q <= 8'd0;
      age_q    <= 8'd0;
    end else if (action_hold) begin
      newest_q <= count0;
      age_q    <= 8'd0;
    end else if (ahead[0]) begin
      newest_q <= count0;
      age_q    <= 8'd0;
    end else if (ahead[1]) begin
      newest_q <= count1;
      age_q    <= 8'd0;
    end else if (ahead[2]) begin
      newest_q <= count2;
      age_q    <= 8'd0;
    end else if (ahead[3]) begin
      newest_q <= count3;
      age_q    <= 8'd0;
    end else if (age_q != 8'hFF) begin
      age_q    <= age_q + 8'd1;
    end
  end

  // ===========================================================================
  // Block conditions, registered once
  // ===========================================================================

  reg  [15:0] block_index_q;
  reg  [15:0] start_block_q;
  reg         armed_q;
  reg         stop_pending_q;
  reg         radio_pending_q;

  reg         first_complete_q;
  reg         later_complete_q;
  reg         all_complete_q;
  reg         eligible_q;
  reg         expired_q;

  wire [7:0]  newest_distance;
  wire [7:0]  own0;
  wire [7:0]  own1;
  wire [7:0]  own2;
  wire [7:0]  own3;
  wire [3:0]  own_complete;
  wire [15:0] start_distance;
  wire        start_reached;

  assign newest_distance = newest_q - block_index_q[7:0];

  assign own0 = count0 - block_index_q[7:0];
  assign own1 = count1 - block_index_q[7:0];
  assign own2 = count2 - block_index_q[7:0];
  assign own3 = count3 - block_index_q[7:0];

  assign own_complete[0] = (own0 != 8'd0) && !own0[7];
  assign own_complete[1] = (own1 != 8'd0) && !own1[7];
  assign own_complete[2] = (own2 != 8'd0) && !own2[7];
  assign own_complete[3] = (own3 != 8'd0) && !own3[7];

  assign start_distance = block_index_q - start_block_q;
  assign start_reached  = (start_distance < 16'h8000);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_complete_q <= 1'b0;
      later_complete_q <= 1'b0;
      all_complete_q   <= 1'b0;
      eligible_q       <= 1'b0;
      expired_q        <= 1'b0;
    end else begin
      first_complete_q <= (newest_distance != 8'd0) && !newest_distance[7];
      later_complete_q <= (newest_distance > 8'd1) && !newest_distance[7];
      all_complete_q   <= &own_complete;
      eligible_q       <= ctrl_enable && armed_q && !stop_pending_q && !radio_pending_q && start_reached;
      expired_q        <= (age_q >= AGE_LIMIT);
    end
  end

  // ===========================================================================
  // Actions: pass over, skip or start block n
  // ===========================================================================

  reg         plan_running_q;
  reg         settled_q;

  wire        consider;
  wire        do_pass;
  wire        do_skip;
  wire        do_start;
  wire        do_action;

  // Conditions are one cycle old, so no action follows another directly,
  // nor the cycle after an arm request, whose eligibility is still that of
  // the state before the arm
  assign consider  = !action_hold && settled_q && first_complete_q;
  assign do_pass   = consider && !eligible_q;
  assign do_skip   = consider && eligible_q && (later_complete_q || expired_q);
  assign do_start  = consider && eligible_q && !later_complete_q && !expired_q && all_complete_q && !plan_running_q;
  assign do_action = do_pass || do_skip || do_start;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled_q <= 1'b0;
    end else begin
      settled_q <= !action_hold && !do_action && !arm_pulse;
    end
  end

  // Block index n, reloaded from the branches' count while held
  wire [15:0] block_index_next;

  assign block_index_next = action_hold ? {8'd0, count0} : (block_index_q + {15'd0, do_action});

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_index_q <= 16'd0;
    end else begin
      block_index_q <= block_index_next;
    end
  end

  // ===========================================================================
  // Arming, stop and radio reset
  // ===========================================================================

  reg         enable_last_q;
  reg         core_first_q;
  reg         radio_first_q;
  reg         flush_q;
  reg         mac_pending_q;
  reg  [2:0]  flags_q;
  reg  [15:0] skip_count_q;

  wire [15:0] arm_distance;
  wire        arm_late;
  wire        block_idle;
  wire        do_stop;
  wire        do_radio;
  wire        do_disarm;
  wire        skew_seen;

  // An arm is tested against n after this cycle's action, so that a block
  // passed over, skipped or started in the arm's own cycle counts as done
  assign arm_distance = block_index_next - arm_start;
  assign arm_late     = arm_pulse && (arm_distance != 16'd0) && !arm_distance[15];
  assign block_idle   = !plan_running_q && !mac_pending_q;
  assign do_stop      = stop_pending_q && block_idle;
  assign do_radio     = radio_pending_q && block_idle;
  assign do_disarm    = do_stop || do_radio;
  assign skew_seen    = do_skip && !all_complete_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_last_q <= 1'b0;
    end else begin
      enable_last_q <= ctrl_enable;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_pending_q <= 1'b0;
    end else if (enable_last_q && !ctrl_enable) begin
      stop_pending_q <= 1'b1;
    end else if (do_stop) begin
      stop_pending_q <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      radio_pending_q <= 1'b0;
    end else if (radio_hold) begin
      radio_pending_q <= 1'b1;
    end else if (do_radio) begin
      radio_pending_q <= 1'b0;
    end
  end

  // A pending disarm takes precedence over an arm write in the same cycle
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q       <= 1'b0;
      start_block_q <= 16'd0;
    end else if (do_disarm) begin
      armed_q       <= 1'b0;
    end else if (arm_pulse && !arm_late) begin
      armed_q       <= 1'b1;
      start_block_q <= arm_start;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_q <= 1'b0;
    end else begin
      flush_q <= do_disarm;
    end
  end

  // Older half taken as zero, also after a memory test
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_first_q <= 1'b1;
    end else if (test_hold) begin
      core_first_q <= 1'b1;
    end else if (do_start) begin
      core_first_q <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      radio_first_q <= 1'b0;
    end else if (radio_hold) begin
      radio_first_q <= 1'b1;
    end else if (do_action) begin
      radio_first_q <= 1'b0;
    end
  end

  // Sticky flags: skew, arm late, radio reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_q <= 3'd0;
    end else begin
      flags_q[0] <= skew_seen || (flags_q[0] && !status_clear[0]);
      flags_q[1] <= arm_late || (flags_q[1] && !status_clear[1]);
      flags_q[2] <= (do_radio && armed_q) || (flags_q[2] && !status_clear[2]);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_count_q <= 16'd0;
    end else if (skip_clear) begin
      skip_count_q <= 16'd0;
    end else if (do_skip && (skip_count_q != 16'hFFFF)) begin
      skip_count_q <= skip_count_q + 16'd1;
    end
  end

  // ===========================================================================
  // Advance enable, decided two cycles ahead
  // ===========================================================================

  reg  [12:0] plan_cycle_q;
  reg  [2:0]  pending_bins_q;
  reg  [23:0] discard_count_q;
  reg         pop_e_q;
  reg         pop_q;

  wire        phase_pop;
  wire        in_pop;
  wire        in_commit;
  wire [4:0]  pilot_avail;
  wire        pilot_ready;
  wire [3:0]  out_used;
  wire        room_ready;
  wire        hold_pilot;
  wire        hold_room;
  wire        adv_decide;
  wire        advance_planned;

  // Pilot pops and product commits share phase 5 of the MAC pass
  assign phase_pop   = (plan_cycle_q[2:0] == POP_FIRST[2:0]);
  assign in_pop      = phase_pop && (plan_cycle_q >= POP_FIRST) && (plan_cycle_q <= POP_LAST);
  assign in_commit   = phase_pop && (plan_cycle_q >= COMMIT_FIRST) && (plan_cycle_q <= COMMIT_LAST);

  // Words in the queue two cycles from now, less the pops already decided
  assign pilot_avail = {1'b0, pil_count} + {4'd0, pil_in_valid} - {4'd0, pop_q} - {4'd0, pop_e_q};
  assign pilot_ready = (pilot_avail != 5'd0) && !pilot_avail[4] && (discard_count_q == 24'd0);

  // Queue entries plus committed bins still on their way to the queue
  assign out_used    = {1'b0, out_count} + {1'b0, pending_bins_q};
  assign room_ready  = (out_used < OUT_DEPTH);

  assign hold_pilot  = in_pop && !pilot_ready;
  assign hold_room   = in_commit && !room_ready;
  assign adv_decide  = do_start || !plan_running_q || !(hold_pilot || hold_room);
  assign advance_planned = plan_running_q && adv_decide;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_running_q <= 1'b0;
      plan_cycle_q   <= 13'd0;
    end else if (do_start) begin
      plan_running_q <= 1'b1;
      plan_cycle_q   <= 13'd1;
    end else if (advance_planned) begin
      if (plan_cycle_q == BLOCK_DONE) begin
        plan_running_q <= 1'b0;
      end
      plan_cycle_q   <= plan_cycle_q + 13'd1;
    end
  end

  // ===========================================================================
  // Schedule events, planned and then executed two cycles later
  // ===========================================================================

  wire        plan_pop;
  wire        plan_last_pop;
  wire        plan_read;
  wire        plan_load;
  wire        plan_commit;
  wire        plan_block;
  wire [12:0] plan_index;

  assign plan_pop      = advance_planned && in_pop;
  assign plan_last_pop = plan_pop && (plan_cycle_q == POP_LAST);
  assign plan_read     = advance_planned && (plan_cycle_q[2:0] == READ_FIRST[2:0]) && (plan_cycle_q >= READ_FIRST) && (plan_cycle_q <= READ_LAST);
  assign plan_load     = advance_planned && (plan_cycle_q[2:0] == LOAD_FIRST[2:0]) && (plan_cycle_q >= LOAD_FIRST) && (plan_cycle_q <= LOAD_LAST);
  assign plan_commit   = advance_planned && in_commit;
  assign plan_block    = do_start || plan_running_q;
  assign plan_index    = do_start ? 13'd0 : plan_cycle_q;

  reg         adv_e_q;
  reg         adv_q;
  reg         start_e_q;
  reg         start_q;
  reg         block_e_q;
  reg         block_q;
  reg  [12:0] index_e_q;
  reg  [12:0] index_q;
  reg         last_pop_e_q;
  reg         last_pop_q;
  reg         read_e_q;
  reg         read_q;
  reg         load_e_q;
  reg         load_q;
  reg         window_q;
  reg         block_gate_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adv_e_q      <= 1'b1;
      adv_q        <= 1'b1;
      start_e_q    <= 1'b0;
      start_q      <= 1'b0;
      block_e_q    <= 1'b0;
      block_q      <= 1'b0;
      index_e_q    <= 13'd0;
      index_q      <= 13'd0;
      pop_e_q      <= 1'b0;
      pop_q        <= 1'b0;
      last_pop_e_q <= 1'b0;
      last_pop_q   <= 1'b0;
      read_e_q     <= 1'b0;
      read_q       <= 1'b0;
      load_e_q     <= 1'b0;
      load_q       <= 1'b0;
    end else begin
      adv_e_q      <= adv_decide;
      adv_q        <= adv_e_q;
      start_e_q    <= do_start;
      start_q      <= start_e_q;
      block_e_q    <= plan_block;
      block_q      <= block_e_q;
      index_e_q    <= plan_index;
      index_q      <= index_e_q;
      pop_e_q      <= plan_pop;
      pop_q        <= pop_e_q;
      last_pop_e_q <= plan_last_pop;
      last_pop_q   <= last_pop_e_q;
      read_e_q     <= plan_read;
      read_q       <= read_e_q;
      load_e_q     <= plan_load;
      load_q       <= load_e_q;
    end
  end

  // Product path and block datapath clock enables
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q     <= 1'b0;
      block_gate_q <= 1'b0;
    end else begin
      window_q     <= plan_running_q && (plan_cycle_q >= WINDOW_FIRST);
      block_gate_q <= plan_block || block_e_q || block_q;
    end
  end

  // Bins committed to the product path and not yet in the output queue
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_bins_q <= 3'd0;
    end else if (plan_commit && !sum_valid) begin
      pending_bins_q <= pending_bins_q + 3'd1;
    end else if (!plan_commit && sum_valid) begin
      pending_bins_q <= pending_bins_q - 3'd1;
    end
  end

  // MAC pass still owes pilot pops
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_pending_q <= 1'b0;
    end else if (do_start) begin
      mac_pending_q <= 1'b1;
    end else if (last_pop_q) begin
      mac_pending_q <= 1'b0;
    end
  end

  // ===========================================================================
  // Pilot discards of skipped blocks
  // ===========================================================================

  // Blocks skipped while a MAC pass still owes pops wait in discard_later_q,
  // because their words follow the running block's own in the stream.
  reg  [15:0] discard_later_q;

  wire        discard_move;
  wire        discard_pop;

  assign discard_move = !mac_pending_q && (discard_later_q != 16'd0);
  assign discard_pop  = (discard_count_q != 24'd0) && (pil_count != 4'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_later_q <= 16'd0;
    end else if (do_disarm) begin
      discard_later_q <= 16'd0;
    end else if (do_skip && !discard_move) begin
      if (discard_later_q != 16'hFFFF) begin
        discard_later_q <= discard_later_q + 16'd1;
      end
    end else if (!do_skip && discard_move) begin
      discard_later_q <= discard_later_q - 16'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_count_q <= 24'd0;
    end else if (do_disarm) begin
      discard_count_q <= 24'd0;
    end else begin
      discard_count_q <= discard_count_q + (discard_move ? 24'd256 : 24'd0) - {23'd0, discard_pop};
    end
  end

  // ===========================================================================
  // Block parameters and shadow configuration, loaded at the start decision
  // ===========================================================================

  reg        zero_old_q;
  reg        half_q;
  reg  [1:0] refresh_count_q;
  reg  [1:0] refresh_q;
  reg  [3:0] out_exp_q;
  reg  [2:0] mu_q;
  reg  [2:0] nu_q;
  reg  [3:0] w_exp_q;
  reg  [15:0] dload_q;
  reg  [15:0] pfloor_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_old_q      <= 1'b1;
      half_q          <= 1'b0;
      refresh_count_q <= 2'd0;
      refresh_q       <= 2'd0;
      out_exp_q       <= CONFIG_RESET[3:0];
      mu_q            <= CONFIG_RESET[6:4];
      nu_q            <= CONFIG_RESET[10:8];
      w_exp_q         <= CONFIG_RESET[15:12];
      dload_q         <= DLOAD_RESET;
      pfloor_q        <= PFLOOR_RESET;
    end else if (do_start) begin
      zero_old_q      <= core_first_q || radio_first_q;
      half_q          <= block_index_q[0];
      refresh_count_q <= refresh_count_q + 2'd1;
      refresh_q       <= refresh_count_q;
      out_exp_q       <= config_word[3:0];
      mu_q            <= config_word[6:4];
      nu_q            <= config_word[10:8];
      w_exp_q         <= config_word[15:12];
      dload_q         <= dload;
      pfloor_q        <= pfloor;
    end
  end

  // ===========================================================================
  // MAC pass datapath, on the block clock gate
  // ===========================================================================

  reg          gate_en_q;
  wire         gclk;

  // The gate is open during reset, so every register behind it also
  // takes its reset value at a clock edge.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_en_q <= 1'b1;
    end else begin
      gate_en_q <= plan_block || block_e_q || block_q;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en_q),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  reg  [7:0]   mac_bin_q;
  reg  [31:0]  pil_word_q;
  reg  [127:0] wgt_word_q;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mac_bin_q <= 8'd0;
    end else if (start_q) begin
      mac_bin_q <= 8'd0;
    end else if (read_q) begin
      mac_bin_q <= mac_bin_q + 8'd1;
    end
  end

  // P(k) held in 2150 + 8k to 2157 + 8k
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pil_word_q <= 32'd0;
    end else if (pop_q) begin
      pil_word_q <= pil_head;
    end
  end

  // W(k) held in 2152 + 8k to 2159 + 8k, read data straight in
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wgt_word_q <= 128'd0;
    end else if (load_q) begin
      wgt_word_q <= wgt_rd_data;
    end
  end

  // ===========================================================================
  // Block length check
  // ===========================================================================

  // Every solver write and covariance access of a block falls inside its
  // 4,480 advance cycles, clear of the first cycles of the next block.
  always @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      if (adv_q && (solver_wr_en || cov_en)) begin
        assert (block_q && (index_q >= FIRST_ACTIVE) && (index_q <= LAST_ACTIVE));
      end
      if (adv_q && block_q) begin
        assert (index_q <= BLOCK_DONE);
      end
    end
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  assign status_flags   = flags_q;
  assign armed          = armed_q;
  assign running        = block_q;
  assign init_done      = init_done_q;
  assign block_count    = block_index_q;
  assign skip_count     = skip_count_q;

  assign adv_early      = adv_e_q;
  assign start_early    = start_e_q;
  assign zero_old_early = zero_old_q;
  assign half_early     = half_q;
  assign cfg_out_exp    = out_exp_q;
  assign cfg_mu         = mu_q;
  assign cfg_w_exp      = w_exp_q;

  assign adv            = adv_q;
  assign blk_start      = start_q;
  assign cfg_nu         = nu_q;
  assign cfg_dload      = dload_q;
  assign cfg_pfloor     = pfloor_q;
  assign refresh        = refresh_q;
  assign block_gate     = block_gate_q;

  assign pil_pop        = pop_q || discard_pop;
  assign pil_flush      = flush_q;
  assign pil_accept     = armed_q && init_done_q;
  assign pil_word       = pil_word_q;

  assign wgt_rd_en      = read_q;
  assign wgt_rd_bin     = mac_bin_q;
  assign wgt_word       = wgt_word_q;

  assign product_window = window_q;

endmodule
