// ===========================================================================
// mem_1p256x64.v  Single-port 256x64 memory wrapper, IHP SG13G2
// ===========================================================================

module mem_1p256x64 (
  input         clk,
  input         en,
  input         wr,
  input  [7:0]  addr,
  input  [63:0] wr_data,
  input  [63:0] wr_mask,
  output [63:0] rd_data,
  input         scan_en
);

  // Accesses, held off while scan shifts
  wire access;
  wire write_access;
  wire read_access;

  assign access       = en & ~scan_en;
  assign write_access = access & wr;
  assign read_access  = access & ~wr;

  // A write leaves the read data as it was: REN stays low, so the macro's
  // write-through never reaches its output register.
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (access),
    .A_WEN       (write_access),
    .A_REN       (read_access),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        (wr_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
