// ===========================================================================
// rev_tie.v  Revision bit from a constant cell, sky130
// ===========================================================================

module rev_tie #(
  parameter VALUE = 1'b0
) (
  output value
);

  // The cell gives both values, so that a metal change can move the bit
  // to the other output
  wire high;
  wire low;

  sky130_fd_sc_hd__conb_1 u_tie (
    .HI (high),
    .LO (low)
  );

  assign value = VALUE ? high : low;

endmodule
