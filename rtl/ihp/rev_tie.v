// ===========================================================================
// rev_tie.v  Revision bit from a tie-cell pair, IHP SG13G2
// ===========================================================================

module rev_tie #(
  parameter VALUE = 1'b0
) (
  output value
);

  // Both cells stay, the unused one with its output open, so that a metal
  // change can move the bit to the other cell
  wire high;
  wire low;

  sg13g2_tiehi u_high (
    .L_HI (high)
  );

  sg13g2_tielo u_low (
    .L_LO (low)
  );

  assign value = VALUE ? high : low;

endmodule
