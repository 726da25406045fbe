// ===========================================================================
// fde_control_monitor.sv  Unknown values on the control outputs
// ===========================================================================

`timescale 1ns / 1ps

module fde_control_monitor (
  input        clk_core,
  input        clk_reg,
  input        check_on,
  input        pil_ready,
  input        out_valid,
  input [35:0] out_data,
  input [7:0]  out_bin,
  input        reg_ack,
  input [31:0] reg_rdata
);

  longint core_cycle = 0;
  longint checked    = 0;
  longint first      = -1;
  longint reg_checks = 0;
  bit     failed     = 1'b0;

  always @(posedge clk_core)
    core_cycle++;

  task automatic unknown(input string name, input string value, input string where);
    if (failed)
      return;
    failed = 1'b1;
    $error("FOURSTATE %s unknown (%s) at core cycle %0d, %s", name, value, core_cycle, where);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Core-clock edges
  // ---------------------------------------------------------------------------

  // The outputs are registered, so the value at the falling edge is the one
  // that the next rising edge presents to the chip.
  always @(negedge clk_core) begin
    if (check_on && !failed) begin
      if (first < 0)
        first = core_cycle;
      checked++;
      if ($isunknown(pil_ready))
        unknown("pil_ready", $sformatf("%b", pil_ready), "core edge");
      if ($isunknown(out_valid))
        unknown("out_valid", $sformatf("%b", out_valid), "core edge");
      if (out_valid === 1'b1 && $isunknown(out_bin))
        unknown("out_bin", $sformatf("%b", out_bin), "core edge, out_valid high");
      if (out_valid === 1'b1 && $isunknown(out_data))
        unknown("out_data", $sformatf("%h", out_data), "core edge, out_valid high");
      if ($isunknown(reg_ack))
        unknown("reg_ack", $sformatf("%b", reg_ack), "core edge");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        unknown("reg_rdata", $sformatf("%h", reg_rdata), "core edge, reg_ack high");
    end
  end

  // ---------------------------------------------------------------------------
  // Register-clock edges
  // ---------------------------------------------------------------------------

  always @(negedge clk_reg) begin
    if (check_on && !failed) begin
      reg_checks++;
      if ($isunknown(reg_ack))
        unknown("reg_ack", $sformatf("%b", reg_ack), "register edge");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        unknown("reg_rdata", $sformatf("%h", reg_rdata), "register edge, reg_ack high");
    end
  end

  final begin
    $display("FOURSTATE checked %0d core cycles from core cycle %0d to %0d, %0d register cycles", checked, first,
             core_cycle, reg_checks);
  end

endmodule
