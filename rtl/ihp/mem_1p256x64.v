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
  input         scan_en,
  input         bist_clk,
  input         bist_en,
  input         bist_write,
  input         bist_read,
  input  [7:0]  bist_addr,
  input  [63:0] bist_data
);

  // Accesses, held off while scan shifts
  wire access;
  wire write_access;
  wire read_access;

  assign access       = en & ~scan_en;
  assign write_access = access & wr;
  assign read_access  = access & ~wr;

  // Test accesses, held off in the same way
  wire test_write;
  wire test_read;

  assign test_write = bist_write & ~scan_en;
  assign test_read  = bist_read & ~scan_en;

  // A write leaves the read data as it was: REN stays low, so the macro's
  // write-through never reaches its output register. BIST_EN also selects
  // the macro's clock: a fall while clk is high gives the macro a rising
  // edge, so no functional access may be presented around it.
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
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (test_write | test_read),
    .A_BIST_WEN  (test_write),
    .A_BIST_REN  (test_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
