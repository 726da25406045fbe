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
  input         scan_en
);

  // Accesses, held off while scan shifts
  wire write_access;
  wire read_access;

  assign write_access = wr_en & ~scan_en;
  assign read_access  = rd_en & ~scan_en;

  // Port A writes, port B reads. The macro registers its read data, which
  // holds until the next read of port B.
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
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (rd_clk),
    .B_MEN       (read_access),
    .B_WEN       (1'b0),
    .B_REN       (read_access),
    .B_ADDR      (rd_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (rd_data),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
