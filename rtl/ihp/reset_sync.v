// ===========================================================================
// reset_sync.v  Reset synchronizer with scan bypass, IHP SG13G2
// ===========================================================================

module reset_sync (
  input  clk,
  input  rst_n,
  input  scan_mode,
  output rst_sync_n
);

  // Asynchronous assertion, release after two clock edges
  reg release_meta;
  reg release_out;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_meta <= 1'b0;
      release_out  <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      release_out  <= release_meta;
    end
  end

  // The reset port drives the output directly in scan mode, so that the
  // tester controls every asynchronous reset. scan_mode is static, so the
  // select never turns together with an arm.
  assign rst_sync_n = scan_mode ? rst_n : release_out;

endmodule
