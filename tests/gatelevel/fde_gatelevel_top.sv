// ===========================================================================
// fde_gatelevel_top.sv  Output transfer log around the top testbench
// ===========================================================================

`timescale 1ns / 1ps

module fde_gatelevel_top;

  fde_top_tb bench ();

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
