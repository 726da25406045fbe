// ===========================================================================
// tb_fde_regs.sv  Unit bench of the register port and bank
// ===========================================================================

`timescale 1ns / 1ps

module tb_fde_regs;

  localparam integer TRANSFERS   = 4000;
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
    .block_exp    (block_exp),
    .sat_pulse    (sat_pulse)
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
    end
  endtask

  function [31:0] expected_read;
    input [7:0] addr;
    begin
      case (addr)
        8'h00:   expected_read = 32'h0FDE0100;
        8'h01:   expected_read = {31'd0, model_ctrl};
        8'h02:   expected_read = {15'd0, armed, model_arm};
        8'h03:   expected_read = {16'd0, model_config};
        8'h04:   expected_read = {16'd0, model_dload};
        8'h05:   expected_read = {16'd0, model_pfloor};
        8'h06:   expected_read = {21'd0, init_done, running, armed, 5'd0, status_flags};
        8'h07:   expected_read = {16'd0, block_count};
        8'h08:   expected_read = {16'd0, skip_count};
        8'h09:   expected_read = {16'd0, block_exp};
        8'h0A:   expected_read = model_sat;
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
      check(!(arm_pulse && arm_pulse_last), "arm pulse longer than one cycle");
      check(!(skip_clear && skip_clear_last), "skip clear longer than one cycle");
      check((status_clear & status_clear_last) == 3'd0, "status clear longer than one cycle");
    end
    arm_pulse_last    <= arm_pulse;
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
      check((^{ctrl_enable, arm_pulse, arm_start, config_word, dload, pfloor, status_clear, skip_clear}) !== 1'bx,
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

    // Reset values
    for (index = 0; index < 12; index = index + 1) begin
      transfer = transfer + 1;
      do_transfer(1'b0, index[7:0], 32'd0, 1'b1);
      check(read_data == expected_read(index[7:0]), "reset value differs");
      if (read_data != expected_read(index[7:0])) begin
        $display("  addr %h read %h expected %h", index[7:0], read_data, expected_read(index[7:0]));
      end
    end

    for (transfer = 1; transfer <= TRANSFERS; transfer = transfer + 1) begin

      // Live inputs and saturated bins change between transfers
      status_flags = $urandom;
      armed        = $urandom;
      running      = $urandom;
      init_done    = $urandom;
      block_count  = $urandom;
      skip_count   = $urandom;
      block_exp    = $urandom;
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

    $display("regs bench: %0d transfers, %0d reads and %0d writes checked exactly, %0d core resets, %0d register resets, %0d clear races, %0d errors",
             TRANSFERS, reads_checked, writes_checked, resets_core, resets_reg, sat_races, errors);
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
