// ===========================================================================
// mem_2p256x32.v  Two-port 256x32 memory wrapper, IHP SG13G2
// ===========================================================================

module mem_2p256x32 (
  input         wr_clk,
  input         wr_en,
  input  [7:0]  wr_addr,
  input  [31:0] wr_data,
  input         rd_clk,
  input         rd_en,
  input  [7:0]  rd_addr,
  output [31:0] rd_data,
  input         scan_en,
  input         bist_clk,
  input         bist_en,
  input         bist_write,
  input         bist_read,
  input  [7:0]  bist_addr,
  input  [31:0] bist_data
);

  // Accesses, held off while scan shifts
  wire write_access;
  wire read_access;

  assign write_access = wr_en & ~scan_en;
  assign read_access  = rd_en & ~scan_en;

  // Test accesses, held off in the same way
  wire test_write;
  wire test_read;

  assign test_write = bist_write & ~scan_en;
  assign test_read  = bist_read & ~scan_en;

  // Port A writes, port B reads, in function and in test. The macro
  // registers its read data, which holds until the next read of port B.
  // BIST_EN also selects each port's clock: a fall while wr_clk or rd_clk
  // is high gives that port a rising edge, so no functional access may be
  // presented around it.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (wr_clk),
    .A_MEN       (write_access),
    .A_WEN       (write_access),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (test_write),
    .A_BIST_WEN  (test_write),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (rd_clk),
    .B_MEN       (read_access),
    .B_WEN       (1'b0),
    .B_REN       (read_access),
    .B_ADDR      (rd_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (rd_data),
    .B_BM        (32'd0),
    .B_BIST_CLK  (bist_clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (test_read),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (test_read),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
