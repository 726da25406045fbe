// ===========================================================================
// fde_gatelevel_top.sv  Output transfer log around the top testbench
// ===========================================================================

`timescale 1ns / 1ps

module fde_gatelevel_top;

  fde_top_tb bench ();

  // Scan held off
  // The routed netlists hold scan flops that the sky130 netlists lack. Both
  // scan inputs stay low from time zero, also while the bench raises scan_en
  // in its power-on reset, so that only the functional paths run.
  initial begin
    force bench.dut.scan_en = 1'b0;
    force bench.dut.scan_mode = 1'b0;
  end

  // Transfer log
  // The bench sets out_ready and decides on a transfer at the falling core
  // edge, so the log reads its decision a quarter period later, before the
  // rising edge that moves the word.
  longint transfers = 0;

  always @(negedge bench.clk_core) begin
    #(bench.core_period / 4.0);
    if (bench.out_take) begin
      transfers++;
      $display("TRANSFER %0d %02h %09h", bench.core_cycle, bench.out_bin, bench.out_data);
    end
  end

  final begin
    $display("TRANSFERS %0d", transfers);
  end

endmodule
