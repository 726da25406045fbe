// ===========================================================================
// mem_1p256x64.v  Single-port 256x64 memory wrapper, sky130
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

  assign access = en & ~scan_en;

  // Byte write masks. The macro masks whole bytes, so bit 8i of wr_mask
  // selects byte i. The design writes only whole 32-bit halves, which keeps
  // this exact.
  wire [3:0] mask_low;
  wire [3:0] mask_high;

  assign mask_low  = {wr_mask[24], wr_mask[16], wr_mask[8], wr_mask[0]};
  assign mask_high = {wr_mask[56], wr_mask[48], wr_mask[40], wr_mask[32]};

  // Test path in front of the macros. The test writes whole words. The
  // clock select changes only while clk is low, and no functional access
  // may be presented within a cycle of a change.
  wire        macro_clk;
  wire        macro_access;
  wire        macro_write;
  wire [7:0]  macro_addr;
  wire [63:0] macro_wr_data;
  wire [3:0]  macro_mask_low;
  wire [3:0]  macro_mask_high;

  assign macro_clk       = bist_en ? bist_clk : clk;
  assign macro_access    = bist_en ? (bist_write | bist_read) & ~scan_en : access;
  assign macro_write     = bist_en ? bist_write : wr;
  assign macro_addr      = bist_en ? bist_addr : addr;
  assign macro_wr_data   = bist_en ? bist_data : wr_data;
  assign macro_mask_low  = bist_en ? 4'b1111 : mask_low;
  assign macro_mask_high = bist_en ? 4'b1111 : mask_high;

  // Two macros side by side, low and high half, on their read-write port
  wire [63:0] macro_data;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_low (
    .clk0   (macro_clk),
    .csb0   (~macro_access),
    .web0   (~macro_write),
    .wmask0 (macro_mask_low),
    .addr0  (macro_addr),
    .din0   (macro_wr_data[31:0]),
    .dout0  (macro_data[31:0]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_high (
    .clk0   (macro_clk),
    .csb0   (~macro_access),
    .web0   (~macro_write),
    .wmask0 (macro_mask_high),
    .addr0  (macro_addr),
    .din0   (macro_wr_data[63:32]),
    .dout0  (macro_data[63:32]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  // Read data hold. The macros drive their output from the falling edge after
  // a read until just after the next rising edge, and not at all after a
  // write. The word is passed straight through in the cycle after a read and
  // kept in read_hold after that, which gives the same registered read as IHP.
  reg        read_pending;
  reg [63:0] read_hold;

  always @(posedge macro_clk) begin
    read_pending <= macro_access & ~macro_write;
    if (read_pending) begin
      read_hold <= macro_data;
    end
  end

  assign rd_data = read_pending ? macro_data : read_hold;

endmodule
