// ===========================================================================
// tb_fde_regs.sv  Unit bench of the register port and bank
// ===========================================================================

`timescale 1ns / 1ps

module tb_fde_regs;

  localparam real    CORE_HALF   = 3.6169;
  localparam real    REG_HALF    = 10.0;
  localparam real    CORE_RESET  = 8.0 * 2.0 * CORE_HALF;
  localparam real    REG_RESET   = 4.0 * 2.0 * REG_HALF;
  localparam integer TIMEOUT     = 200;

  // ===========================================================================
  // Clocks with random phase, raw resets and their synchronizers
  // ===========================================================================

  reg  clk_core;
  reg  clk_reg;
  reg  raw_rst_core_n;
  reg  raw_rst_reg_n;
  wire rst_core_n;
  wire rst_reg_n;

  initial begin
    clk_core = 1'b0;
    #(($urandom % 7000) / 1000.0);
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    #(($urandom % 19000) / 1000.0);
    forever #(REG_HALF) clk_reg = ~clk_reg;
  end

  reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (raw_rst_core_n),
    .scan_mode  (1'b0),
    .rst_sync_n (rst_core_n)
  );

  reset_sync u_reg_reset (
    .clk        (clk_reg),
    .rst_n      (raw_rst_reg_n),
    .scan_mode  (1'b0),
    .rst_sync_n (rst_reg_n)
  );

  // ===========================================================================
  // Device
  // ===========================================================================

  reg         reg_req;
  reg         reg_write;
  reg  [7:0]  reg_addr;
  reg  [31:0] reg_wdata;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire        ctrl_enable;
  wire        arm_pulse;
  wire [15:0] arm_start;
  wire [15:0] config_word;
  wire [15:0] dload;
  wire [15:0] pfloor;
  wire [2:0]  status_clear;
  wire        skip_clear;
  reg  [2:0]  status_flags;
  reg         armed;
  reg         running;
  reg         init_done;
  reg  [15:0] block_count;
  reg  [15:0] skip_count;
  reg  [15:0] block_exp;
  reg  [3:0]  sat_pulse;
  wire        mbist_start;
  wire        mbist_check;
  reg         mbist_refused;
  reg         mbist_running;
  reg         mbist_done;
  reg         mbist_check_last;
  reg  [17:0] mbist_fail;

  fde_regs dut (
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (1'b0),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .ctrl_enable  (ctrl_enable),
    .arm_pulse    (arm_pulse),
    .arm_start    (arm_start),
    .config_word  (config_word),
    .dload        (dload),
    .pfloor       (pfloor),
    .status_clear (status_clear),
    .skip_clear   (skip_clear),
    .status_flags (status_flags),
    .armed        (armed),
    .running      (running),
    .init_done    (init_done),
    .block_count  (block_count),
    .skip_count   (skip_count),
    .block_exp        (block_exp),
    .sat_pulse        (sat_pulse),
    .mbist_start      (mbist_start),
    .mbist_check      (mbist_check),
    .mbist_refused    (mbist_refused),
    .mbist_running    (mbist_running),
    .mbist_done       (mbist_done),
    .mbist_check_last (mbist_check_last),
    .mbist_fail       (mbist_fail)
  );

  // ===========================================================================
  // Register model
  // ===========================================================================

  reg        model_ctrl;
  reg [15:0] model_arm;
  reg [15:0] model_config;
  reg [15:0] model_dload;
  reg [15:0] model_pfloor;
  reg [31:0] model_sat;
  reg        model_refused;

  integer errors;
  integer transfer;
  reg     powered;

  task model_reset;
    begin
      model_ctrl   = 1'b0;
      model_arm    = 16'd0;
      model_config = 16'hC434;
      model_dload  = 16'd64;
      model_pfloor = 16'd16;
      model_refused = 1'b0;
    end
  endtask

  function [31:0] expected_read;
    input [7:0] addr;
    begin
      case (addr)
        8'h00:   expected_read = 32'h0FDE0130;
        8'h01:   expected_read = {31'd0, model_ctrl};
        8'h02:   expected_read = {15'd0, armed, model_arm};
        8'h03:   expected_read = {16'd0, model_config};
        8'h04:   expected_read = {16'd0, model_dload};
        8'h05:   expected_read = {16'd0, model_pfloor};
        8'h06:   expected_read = {21'd0, init_done, running, armed, 4'd0, model_refused, status_flags};
        8'h07:   expected_read = {16'd0, block_count};
        8'h08:   expected_read = {16'd0, skip_count};
        8'h09:   expected_read = {16'd0, block_exp};
        8'h0A:   expected_read = model_sat;
        8'h0B:   expected_read = {29'd0, mbist_check_last, mbist_done, mbist_running};
        8'h0C:   expected_read = {14'd0, mbist_fail};
        default: expected_read = 32'd0;
      endcase
    end
  endfunction

  task model_write;
    input [7:0]  addr;
    input [31:0] data;
    begin
      case (addr)
        8'h01:   model_ctrl   = data[0];
        8'h02:   model_arm    = data[15:0];
        8'h03:   model_config = data[15:0] & 16'hF77F;
        8'h04:   model_dload  = data[15:0];
        8'h05:   model_pfloor = data[15:0];
        default: ;
      endcase
    end
  endtask

  task check;
    input condition;
    input [511:0] what;
    begin
      if (!condition) begin
        errors = errors + 1;
        if (errors < 20) begin
          $display("ERROR transfer %0d at %0t: %0s", transfer, $time, what);
        end
      end
    end
  endtask

  // ===========================================================================
  // Core side monitors
  // ===========================================================================

  integer arm_pulses;
  integer status_pulses;
  integer skip_pulses;
  integer mbist_pulses;
  reg     mbist_check_seen;
  reg     mbist_start_last;
  reg     arm_pulse_last;
  reg     skip_clear_last;
  reg [2:0] status_clear_last;
  reg [2:0] status_clear_seen;
  reg [15:0] arm_start_seen;
  reg     sat_race;
  integer index;
  integer branch;

  // Saturated-bin pulses, counted here as the bank counts them; the clear
  // instant is taken from the bank itself
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      model_sat <= 32'd0;
    end else begin
      for (branch = 0; branch < 4; branch = branch + 1) begin
        if (dut.sat_clear) begin
          model_sat[8 * branch +: 8] <= {7'd0, sat_pulse[branch]};
        end else if (sat_pulse[branch] && model_sat[8 * branch +: 8] != 8'hFF) begin
          model_sat[8 * branch +: 8] <= model_sat[8 * branch +: 8] + 8'd1;
        end
      end
    end
  end

  // A bin flagged in the cycle of the clearing write
  always @(negedge clk_core) begin
    if (sat_race && dut.sat_clear) begin
      sat_pulse <= $urandom % 16;
    end else if (sat_race) begin
      sat_pulse <= 4'd0;
    end
  end

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (arm_pulse) begin
        arm_pulses     = arm_pulses + 1;
        arm_start_seen = arm_start;
      end
      if (status_clear != 3'd0) begin
        status_pulses     = status_pulses + 1;
        status_clear_seen = status_clear;
      end
      if (skip_clear) begin
        skip_pulses = skip_pulses + 1;
      end
      if (mbist_start) begin
        mbist_pulses     = mbist_pulses + 1;
        mbist_check_seen = mbist_check;
      end
      check(!mbist_check || mbist_start, "memory test check request without a start");
      check(!(mbist_start && mbist_start_last), "memory test start longer than one cycle");
      check(!(arm_pulse && arm_pulse_last), "arm pulse longer than one cycle");
      check(!(skip_clear && skip_clear_last), "skip clear longer than one cycle");
      check((status_clear & status_clear_last) == 3'd0, "status clear longer than one cycle");
    end
    arm_pulse_last    <= arm_pulse;
    mbist_start_last  <= mbist_start;
    skip_clear_last   <= skip_clear;
    status_clear_last <= status_clear;
  end

  // ===========================================================================
  // Acknowledge during resets
  // ===========================================================================

  // The synchronized resets assert with the raw ones and cover their release

  always @(posedge clk_reg or posedge clk_core or negedge raw_rst_core_n or negedge raw_rst_reg_n) begin
    #0.01;
    if ((!rst_core_n || !rst_reg_n) && powered) begin
      check(reg_ack === 1'b0, "reg_ack not low during a reset");
    end
    if (raw_rst_reg_n && rst_reg_n && transfer > 0) begin
      check((^{reg_ack, reg_rdata}) !== 1'bx, "unknown register port output");
    end
    if (raw_rst_core_n && rst_core_n && transfer > 0) begin
      check((^{ctrl_enable, arm_pulse, arm_start, config_word, dload, pfloor, status_clear, skip_clear,
               mbist_start, mbist_check}) !== 1'bx,
            "unknown control output");
    end
  end

  // ===========================================================================
  // Requester
  // ===========================================================================

  integer ack_min;
  integer ack_max;
  integer release_min;
  integer release_max;
  integer wait_cycles;
  reg     aborted;
  reg     hold_over_reset;
  reg     ack_before_core_reset;
  reg     core_reset_seen;
  reg [31:0] read_data;

  task do_transfer;
    input        write;
    input [7:0]  addr;
    input [31:0] data;
    input        timed;
    begin
      aborted               = 1'b0;
      ack_before_core_reset = 1'b0;
      @(posedge clk_reg);
      #1;
      reg_req   = 1'b1;
      reg_write = write;
      reg_addr  = addr;
      reg_wdata = data;
      wait_cycles = 0;

      // Request phase
      while (!aborted && !reg_ack) begin
        @(posedge clk_reg);
        wait_cycles = wait_cycles + 1;
        if (!raw_rst_reg_n && !hold_over_reset) begin
          aborted = 1'b1;
        end else if (wait_cycles > TIMEOUT) begin
          check(1'b0, "no acknowledge");
          aborted = 1'b1;
        end
      end
      if (!aborted) begin
        read_data             = reg_rdata;
        ack_before_core_reset = !core_reset_seen;
        if (timed) begin
          ack_min = (wait_cycles < ack_min) ? wait_cycles : ack_min;
          ack_max = (wait_cycles > ack_max) ? wait_cycles : ack_max;
        end
        repeat ($urandom % 4) @(posedge clk_reg);
      end

      // Release phase; a requester in reset drops everything
      #1;
      reg_req = 1'b0;
      if (aborted) begin
        reg_write = $urandom;
        reg_addr  = $urandom;
        reg_wdata = $urandom;
        wait (raw_rst_reg_n);
      end else begin
        wait_cycles = 0;
        while (reg_ack && wait_cycles <= TIMEOUT) begin
          @(posedge clk_reg);
          wait_cycles = wait_cycles + 1;
        end
        check(wait_cycles <= TIMEOUT, "acknowledge stuck high");
        if (timed) begin
          release_min = (wait_cycles < release_min) ? wait_cycles : release_min;
          release_max = (wait_cycles > release_max) ? wait_cycles : release_max;
        end
      end
    end
  endtask

  // ===========================================================================
  // Resets in each phase of a transfer
  // ===========================================================================

  reg  [2:0] reset_kind;
  real       reset_delay;
  real       core_length;
  real       reg_length;

  task inject_reset;
    begin
      #(reset_delay);
      core_length = (($urandom % 2) != 0) ? CORE_RESET : CORE_RESET + ($urandom % 200);
      reg_length  = (($urandom % 2) != 0) ? REG_RESET : REG_RESET + ($urandom % 200);
      case (reset_kind)
        3'd1: begin
          raw_rst_core_n  = 1'b0;
          core_reset_seen = 1'b1;
          #(core_length);
          raw_rst_core_n  = 1'b1;
        end
        3'd2: begin
          raw_rst_reg_n = 1'b0;
          #(reg_length);
          raw_rst_reg_n = 1'b1;
        end
        default: begin
          raw_rst_core_n  = 1'b0;
          raw_rst_reg_n   = 1'b0;
          core_reset_seen = 1'b1;
          #(CORE_RESET);
          raw_rst_core_n  = 1'b1;
          #(REG_RESET - CORE_RESET);
          raw_rst_reg_n   = 1'b1;
        end
      endcase
    end
  endtask

  // ===========================================================================
  // Directed cases: requests that meet on one register
  // ===========================================================================

  integer    case_checks;
  integer    case_failures;
  integer    offset;
  integer    step_index;
  integer    edge_index;
  integer    core_accesses;
  integer    core_cycle;
  integer    first_access;
  integer    access_cycle;
  integer    pulse_cycle;
  reg [80:0] outputs_in_access;
  reg [80:0] outputs_after_access;
  reg        live_counting;
  reg [15:0] live_value;
  reg [15:0] access_value;
  reg [7:0]  case_addr;
  reg [31:0] old_value;
  reg [31:0] new_value;
  reg        reset_hold;
  real       reset_at;

  task case_check;
    input          condition;
    input [255:0]  name;
    input [1023:0] what;
    begin
      case_checks = case_checks + 1;
      if (!condition) begin
        case_failures = case_failures + 1;
        errors        = errors + 1;
        $display("ERROR CASE %0s at %0t: %0s", name, $time, what);
      end
    end
  endtask

  // Core cycle k after a core reset begins at the k-th rising edge that
  // samples the raw reset high, as the specification counts them
  always @(posedge clk_core) begin
    core_cycle = raw_rst_core_n ? core_cycle + 1 : 0;
  end

  // Counts change in every core cycle while live_counting is set. The value
  // of the access cycle is the one that the access's closing edge samples.
  always @(negedge clk_core) begin
    if (live_counting) begin
      live_value  = live_value + 16'd1;
      block_count = live_value;
      skip_count  = ~live_value;
    end
    if (rst_core_n && dut.access) begin
      core_accesses = core_accesses + 1;
      access_value  = live_value;
      if (first_access < 0) begin
        first_access = core_cycle;
      end
      access_cycle      = core_cycle;
      outputs_in_access = {ctrl_enable, arm_start, config_word, dload, pfloor};
    end
    if (rst_core_n && core_cycle == access_cycle + 1) begin
      outputs_after_access = {ctrl_enable, arm_start, config_word, dload, pfloor};
    end
    if (rst_core_n && (arm_pulse || status_clear != 3'd0 || skip_clear || mbist_start)) begin
      pulse_cycle = core_cycle;
    end
  end

  // Both resets for their minimum lengths, released together
  task fresh_start;
    begin
      raw_rst_core_n = 1'b0;
      raw_rst_reg_n  = 1'b0;
      #(REG_RESET + 3.0);
      raw_rst_core_n = 1'b1;
      raw_rst_reg_n  = 1'b1;
      repeat (4) @(posedge clk_reg);
      model_reset;
    end
  endtask

  // A request raised 1 ns after a clk_reg edge and held, the acknowledge
  // awaited and the request dropped; read_data holds the value returned
  task raise_request;
    input        write;
    input [7:0]  addr;
    input [31:0] data;
    begin
      @(posedge clk_reg);
      #1;
      reg_req   = 1'b1;
      reg_write = write;
      reg_addr  = addr;
      reg_wdata = data;
    end
  endtask

  task finish_request;
    begin
      wait_cycles = 0;
      while (!reg_ack && wait_cycles <= TIMEOUT) begin
        @(posedge clk_reg);
        wait_cycles = wait_cycles + 1;
      end
      read_data = reg_rdata;
      #1;
      reg_req = 1'b0;
      while (reg_ack) begin
        @(posedge clk_reg);
      end
      repeat (2) @(posedge clk_reg);
    end
  endtask

  task directed_cases;
    begin
      case_checks   = 0;
      case_failures = 0;
      core_accesses = 0;
      live_counting = 1'b0;
      live_value    = 16'd0;
      hold_over_reset = 1'b0;
      sat_race      = 1'b0;
      sat_pulse     = 4'd0;
      status_flags  = 3'b101;
      armed         = 1'b1;
      running       = 1'b0;
      init_done     = 1'b1;
      block_count   = 16'h1234;
      skip_count    = 16'h0042;
      block_exp     = 16'hA5C3;
      fresh_start;

      // Writes to read-only and unused addresses, and to STATUS without a
      // sticky bit, change nothing and return the old value
      for (step_index = 0; step_index < 256; step_index = step_index + 1) begin
        case_addr = step_index;
        if (case_addr == 8'h00 || case_addr == 8'h06 || case_addr == 8'h07 || case_addr == 8'h09 ||
            case_addr > 8'h0B) begin
          old_value     = expected_read(case_addr);
          arm_pulses    = 0;
          status_pulses = 0;
          skip_pulses   = 0;
          mbist_pulses  = 0;
          do_transfer(1'b1, case_addr, (case_addr == 8'h06) ? 32'hFFFFFFF0 : 32'hFFFFFFFF, 1'b0);
          case_check(read_data == old_value, "write_to_unused_or_read_only", "write did not return the old value");
          case_check(arm_pulses == 0 && status_pulses == 0 && skip_pulses == 0 && mbist_pulses == 0,
                     "write_to_unused_or_read_only", "write to a read-only or unused address gave a write pulse");
          case_check(!dut.refused_q, "write_to_unused_or_read_only", "refused flag set by a write");
          do_transfer(1'b0, case_addr, 32'd0, 1'b0);
          case_check(read_data == old_value, "write_to_unused_or_read_only",
                     "read-only or unused address changed by a write");
        end
      end
      for (step_index = 1; step_index < 13; step_index = step_index + 1) begin
        do_transfer(1'b0, step_index[7:0], 32'd0, 1'b0);
        case_check(read_data == expected_read(step_index[7:0]), "write_to_unused_or_read_only",
                   "register changed by a write to another address");
      end
      case_check(ctrl_enable == model_ctrl && config_word == model_config && dload == model_dload &&
                 pfloor == model_pfloor && arm_start == model_arm, "write_to_unused_or_read_only",
                 "control output changed by a write to another address");

      // Write data above bit 15 is ignored
      do_transfer(1'b1, 8'h01, 32'hFFFF0001, 1'b0);
      do_transfer(1'b1, 8'h02, 32'hABCD1234, 1'b0);
      do_transfer(1'b1, 8'h03, 32'hFFFFFFFF, 1'b0);
      do_transfer(1'b1, 8'h04, 32'h12345678, 1'b0);
      do_transfer(1'b1, 8'h05, 32'h8765FFFF, 1'b0);
      model_write(8'h01, 32'h00000001);
      model_write(8'h02, 32'h00001234);
      model_write(8'h03, 32'h0000FFFF);
      model_write(8'h04, 32'h00005678);
      model_write(8'h05, 32'h0000FFFF);
      for (step_index = 1; step_index < 6; step_index = step_index + 1) begin
        do_transfer(1'b0, step_index[7:0], 32'd0, 1'b0);
        case_check(read_data == expected_read(step_index[7:0]), "write_data_above_bit_15",
                   "write data above bit 15 not ignored");
      end

      // A write returns the value before it
      for (step_index = 1; step_index < 6; step_index = step_index + 1) begin
        old_value = expected_read(step_index[7:0]);
        new_value = {16'd0, 16'h2461 * step_index[15:0]};
        do_transfer(1'b1, step_index[7:0], new_value, 1'b0);
        case_check(read_data == old_value, "write_returns_old_value", "write did not return the value before it");
        model_write(step_index[7:0], new_value);
        do_transfer(1'b0, step_index[7:0], 32'd0, 1'b0);
        case_check(read_data == expected_read(step_index[7:0]), "write_returns_old_value", "write not performed");
      end

      // Register outputs change at the end of the access cycle, and the
      // write pulses come in the cycle after it
      for (step_index = 1; step_index < 9; step_index = step_index + 1) begin
        case_addr   = step_index;
        new_value   = {16'd0, 16'h1357 * step_index[15:0]};
        pulse_cycle = -10;
        do_transfer(1'b1, case_addr, new_value, 1'b0);
        if (case_addr <= 8'h05) begin
          case_check(outputs_in_access == {model_ctrl, model_arm, model_config, model_dload, model_pfloor},
                     "bank_outputs_after_access", "register output changed before the end of the access cycle");
          model_write(case_addr, new_value);
          case_check(outputs_after_access == {model_ctrl, model_arm, model_config, model_dload, model_pfloor},
                     "bank_outputs_after_access", "register output not changed in the cycle after the access");
        end
        if (case_addr == 8'h02 || case_addr == 8'h06 || case_addr == 8'h08) begin
          case_check(pulse_cycle == access_cycle + 1, "bank_outputs_after_access",
                     "write pulse not in the cycle after the access");
        end
      end

      // A memory test start reaches the controller in the cycle after the
      // access, with its compare check, and a write without bit 0 starts
      // nothing
      for (step_index = 0; step_index < 4; step_index = step_index + 1) begin
        pulse_cycle      = -10;
        mbist_pulses     = 0;
        mbist_check_seen = 1'bx;
        do_transfer(1'b1, 8'h0B, {30'd0, step_index[1:0]}, 1'b0);
        case_check(mbist_pulses == (step_index[0] ? 1 : 0), "bank_outputs_after_access",
                   "memory test start pulses differ from bit 0 of the write");
        if (step_index[0]) begin
          case_check(pulse_cycle == access_cycle + 1, "bank_outputs_after_access",
                     "memory test start not in the cycle after the access");
          case_check(mbist_check_seen === step_index[1], "bank_outputs_after_access",
                     "memory test compare check differs from bit 1 of the write");
        end
      end

      // The refused flag sets on a refused start, reads in STATUS[3], and a
      // write of 1 to bit 3 clears it in the cycle after the access, where a
      // new refusal wins
      @(negedge clk_core);
      mbist_refused = 1'b1;
      @(negedge clk_core);
      mbist_refused = 1'b0;
      model_refused = 1'b1;
      do_transfer(1'b0, 8'h06, 32'd0, 1'b0);
      case_check(read_data == expected_read(8'h06), "refused_flag", "refused start not shown in STATUS[3]");
      do_transfer(1'b1, 8'h06, 32'h00000007, 1'b0);
      do_transfer(1'b0, 8'h06, 32'd0, 1'b0);
      case_check(read_data == expected_read(8'h06), "refused_flag", "refused flag cleared by a write of 0 to bit 3");
      for (offset = 0; offset <= 2; offset = offset + 1) begin
        fork
          do_transfer(1'b1, 8'h06, 32'h00000008, 1'b0);
          begin
            @(negedge clk_core);
            while (!(rst_core_n && dut.access)) begin
              @(negedge clk_core);
            end
            repeat (offset) @(negedge clk_core);
            mbist_refused = 1'b1;
            @(negedge clk_core);
            mbist_refused = 1'b0;
          end
        join
        model_refused = (offset >= 1);
        do_transfer(1'b0, 8'h06, 32'd0, 1'b0);
        case_check(read_data == expected_read(8'h06), "refused_flag",
                   "refusal next to a clearing write gave the wrong flag");
        if (model_refused) begin
          do_transfer(1'b1, 8'h06, 32'h00000008, 1'b0);
          model_refused = 1'b0;
        end
      end

      // A count read while it changes in every core cycle returns the
      // value of the access cycle, whole
      live_counting = 1'b1;
      for (step_index = 0; step_index < 32; step_index = step_index + 1) begin
        core_accesses = 0;
        case_addr     = step_index[0] ? 8'h08 : 8'h07;
        repeat (step_index % 5) @(posedge clk_core);
        do_transfer(1'b0, case_addr, 32'd0, 1'b0);
        case_check(core_accesses == 1, "read_while_count_changes", "not exactly one core access");
        case_check(read_data == {16'd0, step_index[0] ? ~access_value : access_value}, "read_while_count_changes",
                   "read did not return the count of the access cycle");
      end
      live_counting = 1'b0;

      // SAT_COUNT cleared by a write whose access meets a saturated bin in
      // the cycle before, the same cycle and the cycle after
      for (offset = -1; offset <= 1; offset = offset + 1) begin
        do_transfer(1'b1, 8'h0A, 32'd0, 1'b0);
        repeat (5) begin
          @(negedge clk_core);
          sat_pulse = 4'hF;
          @(negedge clk_core);
          sat_pulse = 4'd0;
        end
        fork
          do_transfer(1'b1, 8'h0A, 32'd0, 1'b0);
          begin
            @(negedge clk_core);
            while (!(dut.u_req_sync.sync_meta[0] && !dut.req_sync && !dut.core_ack_q)) begin
              @(negedge clk_core);
            end
            repeat (offset + 1) @(negedge clk_core);
            sat_pulse = 4'hF;
            @(negedge clk_core);
            sat_pulse = 4'd0;
          end
        join
        case_check(read_data == ((offset < 0) ? 32'h06060606 : 32'h05050505), "sat_clear_meets_bin",
                   "clearing write did not return the count of its access cycle");
        do_transfer(1'b0, 8'h0A, 32'd0, 1'b0);
        case_check(read_data == ((offset < 0) ? 32'h00000000 : 32'h01010101), "sat_clear_meets_bin",
                   "saturated bin next to the clearing write counted wrongly");
      end

      // A request held through a register reset is taken at the second
      // edge after the edge that first samples the reset high
      @(posedge clk_reg);
      #3;
      raw_rst_reg_n = 1'b0;
      #2;
      arm_pulses = 0;
      raise_request(1'b1, 8'h02, 32'h00000055);
      #(REG_RESET);
      @(posedge clk_reg);
      #5;
      raw_rst_reg_n = 1'b1;
      for (edge_index = 1; edge_index <= 3; edge_index = edge_index + 1) begin
        @(posedge clk_reg);
        #1;
        case_check(dut.req_q == (edge_index == 3), "request_in_register_reset",
                   "request not taken at the second edge after the release was first sampled");
      end
      case_check(dut.addr_hold_q == 8'h02 && dut.wdata_hold_q == 16'h0055, "request_in_register_reset",
                 "held request registers not loaded");
      finish_request;
      case_check(arm_pulses == 1 && arm_start == 16'h0055, "request_in_register_reset",
                 "write held through a register reset not performed once");
      model_write(8'h02, 32'h00000055);

      // A read held through a core reset returns the reset value, and a
      // write is performed once after the release
      do_transfer(1'b1, 8'h03, 32'h00001234, 1'b0);
      @(posedge clk_reg);
      #3;
      raw_rst_core_n = 1'b0;
      #2;
      raise_request(1'b0, 8'h03, 32'd0);
      for (edge_index = 0; edge_index < 8; edge_index = edge_index + 1) begin
        @(posedge clk_reg);
        #1;
        case_check(!reg_ack, "request_in_core_reset", "reg_ack high during a core reset");
      end
      raw_rst_core_n = 1'b1;
      finish_request;
      model_reset;
      case_check(read_data == 32'h0000C434, "request_in_core_reset", "read held through a core reset not served after it");

      arm_pulses = 0;
      raw_rst_core_n = 1'b0;
      #2;
      raise_request(1'b1, 8'h02, 32'h00000077);
      #(CORE_RESET);
      first_access   = -1;
      raw_rst_core_n = 1'b1;
      finish_request;
      case_check(arm_pulses == 1 && arm_start == 16'h0077, "request_in_core_reset",
                 "write held through a core reset not performed once");
      case_check(first_access == 4, "arm_after_core_reset",
                 "request held through a core reset not performed in cycle 4 after the release");
      model_write(8'h02, 32'h00000077);

      // A core reset while the acknowledge is on its way through its
      // synchronizer, and while it is high: the acknowledge is dropped and
      // the write still held is performed again after the release
      for (step_index = 0; step_index < 2; step_index = step_index + 1) begin
        arm_pulses = 0;
        new_value  = step_index[0] ? 32'h00000044 : 32'h00000033;
        raise_request(1'b1, 8'h02, new_value);
        @(posedge clk_reg);
        #1;
        while (step_index[0] ? !reg_ack : !dut.u_ack_sync.sync_meta[0]) begin
          @(posedge clk_reg);
          #1;
        end
        case_check(arm_start == new_value[15:0], "core_reset_after_access", "write not performed before the reset");
        raw_rst_core_n = 1'b0;
        reset_at       = $realtime;
        #0.5;
        case_check(!reg_ack, "core_reset_after_access", "reg_ack high at the core reset");
        for (edge_index = 0; edge_index < 2; edge_index = edge_index + 1) begin
          @(posedge clk_reg);
          #1;
          case_check(!reg_ack, "core_reset_after_access", "reg_ack high during the core reset");
        end
        #(CORE_RESET - ($realtime - reset_at));
        raw_rst_core_n = 1'b1;
        arm_pulses     = 0;
        finish_request;
        case_check(arm_pulses == 1 && arm_start == new_value[15:0], "core_reset_after_access",
                   "write not performed again after the core reset");
      end
      model_reset;
      model_write(8'h02, 32'h00000044);

      // Register reset at every point of a CONFIG write: the write is
      // performed whole or not at all, and whole when the request is held
      for (step_index = 0; step_index < 64; step_index = step_index + 1) begin
        old_value  = {16'd0, 16'h1111 * (step_index[15:0] % 7) & 16'hF77F};
        new_value  = {16'd0, (16'h0200 + 16'h0101 * step_index[15:0]) & 16'hF77F};
        reset_hold = step_index[0];
        reset_at   = 1.0 + 2.5 * (step_index / 2);
        do_transfer(1'b1, 8'h03, old_value, 1'b0);
        raise_request(1'b1, 8'h03, new_value);
        #(reset_at);
        raw_rst_reg_n = 1'b0;
        if (!reset_hold) begin
          reg_req   = 1'b0;
          reg_write = $urandom;
          reg_addr  = $urandom;
          reg_wdata = $urandom;
        end
        #(REG_RESET);
        raw_rst_reg_n = 1'b1;
        if (reset_hold) begin
          finish_request;
        end else begin
          repeat (12) @(posedge clk_reg);
        end
        do_transfer(1'b0, 8'h03, 32'd0, 1'b0);
        if (reset_hold) begin
          case_check(read_data == new_value, "register_reset_in_write", "held write not performed after the reset");
        end else begin
          case_check(read_data == new_value || read_data == old_value, "register_reset_in_write",
                     "write torn by a register reset");
        end
      end

      $display("regs bench: %0d directed checks, %0d failed", case_checks, case_failures);
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  reg        op_write;
  reg [7:0]  op_addr;
  reg [31:0] op_data;
  reg [31:0] before_value;
  reg [31:0] after_value;
  reg [31:0] expected_value;
  reg [31:0] model_value;
  reg        first_aborted;
  reg        first_ack_early;
  integer    resets_core;
  integer    resets_reg;
  integer    reads_checked;
  integer    writes_checked;
  integer    sat_races;
  integer    addr_choice;
  integer    transfers;

  // Watchdog
  initial begin
    #50000000;
    $display("FAIL");
    $fatal(1, "regs bench timed out");
  end

  initial begin
    errors          = 0;
    transfer        = 0;
    ack_min         = 1000;
    ack_max         = 0;
    release_min     = 1000;
    release_max     = 0;
    resets_core     = 0;
    resets_reg      = 0;
    reads_checked   = 0;
    writes_checked  = 0;
    sat_races       = 0;
    arm_pulses      = 0;
    status_pulses   = 0;
    skip_pulses     = 0;
    mbist_pulses    = 0;
    mbist_start_last = 1'b0;
    mbist_refused   = 1'b0;
    mbist_running   = 1'b0;
    mbist_done      = 1'b0;
    mbist_check_last = 1'b0;
    mbist_fail      = 18'd0;
    arm_pulse_last  = 1'b0;
    skip_clear_last = 1'b0;
    status_clear_last = 3'd0;
    sat_race        = 1'b0;
    hold_over_reset = 1'b0;
    core_reset_seen = 1'b0;
    reg_req         = 1'b0;
    reg_write       = 1'b0;
    reg_addr        = 8'd0;
    reg_wdata       = 32'd0;
    status_flags    = 3'd0;
    armed           = 1'b0;
    running         = 1'b0;
    init_done       = 1'b0;
    block_count     = 16'd0;
    skip_count      = 16'd0;
    block_exp       = 16'd0;
    sat_pulse       = 4'd0;
    raw_rst_core_n  = 1'b1;
    raw_rst_reg_n   = 1'b1;
    powered         = 1'b0;
    model_reset;

    // Power-on resets, released at unrelated times. The synchronizers run
    // first, so that a random start state gives the resets an edge.
    #100;
    raw_rst_core_n = 1'b0;
    raw_rst_reg_n  = 1'b0;
    powered        = 1'b1;
    #(100 + ($urandom % 50));
    raw_rst_core_n = 1'b1;
    #($urandom % 50);
    raw_rst_reg_n = 1'b1;
    repeat (3) @(posedge clk_reg);

    // +transfers=N sets the random transfers, 4,000 unless given
    if (!$value$plusargs("transfers=%d", transfers)) begin
      transfers = 4000;
    end

    // Reset values
    for (index = 0; index < 13; index = index + 1) begin
      transfer = transfer + 1;
      do_transfer(1'b0, index[7:0], 32'd0, 1'b1);
      check(read_data == expected_read(index[7:0]), "reset value differs");
      if (read_data != expected_read(index[7:0])) begin
        $display("  addr %h read %h expected %h", index[7:0], read_data, expected_read(index[7:0]));
      end
    end

    for (transfer = 1; transfer <= transfers; transfer = transfer + 1) begin

      // Live inputs and saturated bins change between transfers
      status_flags = $urandom;
      armed        = $urandom;
      running      = $urandom;
      init_done    = $urandom;
      block_count  = $urandom;
      skip_count   = $urandom;
      block_exp    = $urandom;
      mbist_running    = $urandom;
      mbist_done       = $urandom;
      mbist_check_last = $urandom;
      mbist_fail       = $urandom;
      repeat ($urandom % 6) begin
        @(negedge clk_core);
        sat_pulse = (($urandom % 4) == 0) ? 4'hF : $urandom;
        @(negedge clk_core);
        sat_pulse = 4'd0;
      end
      repeat (2) @(posedge clk_core);

      // Operation
      addr_choice = $urandom % 16;
      op_addr     = (addr_choice < 11) ? addr_choice[7:0] : $urandom;
      op_write    = $urandom;
      op_data     = $urandom;
      if (($urandom % 8) == 0) begin
        op_data[0] = 1'b1;
      end
      sat_race = op_write && (op_addr == 8'h0A) && (($urandom % 2) == 0);
      sat_races = sat_races + (sat_race ? 1 : 0);

      reset_kind      = (($urandom % 100) < 75) ? 3'd0 : 3'd1 + ($urandom % 3);
      reset_delay     = ($urandom % 400000) / 1000.0;
      hold_over_reset = (reset_kind >= 3'd2) && (($urandom % 2) == 0);
      core_reset_seen = 1'b0;
      before_value    = expected_read(op_addr);

      arm_pulses    = 0;
      status_pulses = 0;
      skip_pulses   = 0;
      mbist_pulses  = 0;

      // An interrupted transfer is half the time read back in the first
      // register clock cycle after the reset ends
      if (reset_kind == 3'd0) begin
        do_transfer(op_write, op_addr, op_data, 1'b1);
        repeat (12) @(posedge clk_reg);
      end else begin
        resets_core = resets_core + ((reset_kind != 3'd2) ? 1 : 0);
        resets_reg  = resets_reg + ((reset_kind != 3'd1) ? 1 : 0);
        fork
          do_transfer(op_write, op_addr, op_data, 1'b0);
          inject_reset;
        join
        if (($urandom % 2) == 0) begin
          repeat (12) @(posedge clk_reg);
        end
      end
      sat_race = 1'b0;
      sat_pulse = 4'd0;

      // Clean transfer: exact outcome
      if (reset_kind == 3'd0) begin
        if (op_write) begin
          model_write(op_addr, op_data);
          writes_checked = writes_checked + 1;
          check(arm_pulses == ((op_addr == 8'h02) ? 1 : 0), "arm pulse count");
          check(op_addr != 8'h02 || arm_start_seen == op_data[15:0], "arm start value");
          check(status_pulses == ((op_addr == 8'h06 && op_data[2:0] != 3'd0) ? 1 : 0), "status clear count");
          check(op_addr != 8'h06 || op_data[2:0] == 3'd0 || status_clear_seen == op_data[2:0], "status clear value");
          check(skip_pulses == ((op_addr == 8'h08) ? 1 : 0), "skip clear count");
          check(mbist_pulses == ((op_addr == 8'h0B && op_data[0]) ? 1 : 0), "memory test start count");
          check(op_addr != 8'h0B || !op_data[0] || mbist_check_seen == op_data[1], "memory test check value");
        end else begin
          reads_checked = reads_checked + 1;
          check(read_data == before_value, "read data differs");
          if (read_data != before_value) begin
            $display("  addr %h read %h expected %h", op_addr, read_data, before_value);
          end
        end
      end else begin

        // Interrupted transfer: the register holds the old or the new value
        // in whole; a request not acknowledged before a core reset, or held
        // over a register reset, is served after it
        if (reset_kind != 3'd2) begin
          model_reset;
        end
        if (reset_kind != 3'd2 && !aborted && !op_write && !ack_before_core_reset) begin
          check(read_data == expected_read(op_addr), "read after a core reset differs");
        end
        if (reset_kind == 3'd2 && !aborted && !op_write) begin
          check(read_data == before_value, "read across a register reset differs");
        end
        model_value = expected_read(op_addr);
        if (op_write) begin
          model_write(op_addr, op_data);
        end
        expected_value = expected_read(op_addr);
        first_aborted   = aborted;
        first_ack_early = ack_before_core_reset;
        do_transfer(1'b0, op_addr, 32'd0, 1'b0);
        after_value = read_data;
        if (op_write && reset_kind == 3'd2 && hold_over_reset) begin
          check(after_value == expected_value, "write held across a register reset not served");
        end else if (op_write && reset_kind != 3'd2 && !first_aborted && !first_ack_early) begin
          check(after_value == expected_value, "write held across a core reset not served");
        end else if (reset_kind == 3'd2) begin
          check(after_value == expected_value || after_value == before_value, "write torn by a register reset");
        end else begin
          check(after_value == expected_value || after_value == model_value, "write torn by a core reset");
        end
        if (op_write && op_addr == 8'h02) begin
          check(arm_pulses <= 2, "arm pulses after a reset");
        end
        if (op_write && op_addr == 8'h08) begin
          check(skip_pulses <= 2, "skip pulses after a reset");
        end
        if (after_value != expected_value && op_write) begin
          case (op_addr)
            8'h01:   model_ctrl   = after_value[0];
            8'h02:   model_arm    = after_value[15:0];
            8'h03:   model_config = after_value[15:0];
            8'h04:   model_dload  = after_value[15:0];
            8'h05:   model_pfloor = after_value[15:0];
            default: ;
          endcase
        end
      end

      // Control outputs follow the bank
      check(ctrl_enable == model_ctrl, "ctrl_enable differs");
      check(config_word == model_config, "config_word differs");
      check(dload == model_dload, "dload differs");
      check(pfloor == model_pfloor, "pfloor differs");
      check(arm_start == model_arm, "arm_start differs");
    end

    directed_cases;

    $display("regs bench: %0d transfers, %0d reads and %0d writes checked exactly, %0d core resets, %0d register resets, %0d clear races, %0d errors",
             transfers, reads_checked, writes_checked, resets_core, resets_reg, sat_races, errors);
    $display("regs bench: clk_reg cycles from request to acknowledge %0d to %0d, from release to acknowledge low %0d to %0d",
             ack_min, ack_max, release_min, release_max);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1, "regs bench failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
