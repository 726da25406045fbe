// ===========================================================================
// clock_gate.v  Latch-based clock gate with test enable, IHP SG13G2
// ===========================================================================

module clock_gate (
  input  clk,
  input  en,
  input  test_en,
  output gclk
);

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (en),
    .SCE  (test_en),
    .GCLK (gclk)
  );

endmodule
