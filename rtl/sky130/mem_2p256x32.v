// ===========================================================================
// mem_2p256x32.v  Two-port 256x32 memory wrapper, sky130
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

  // Test path in front of the macro, writes on port 0 and reads on port 1
  // as in function. The clock select changes only while the core clock is
  // low. A port on another clock may then be high and take a rising edge,
  // so no functional access may be presented within a cycle of a change.
  wire        write_clk;
  wire        read_clk;
  wire        port_write;
  wire        port_read;
  wire [7:0]  port_wr_addr;
  wire [7:0]  port_rd_addr;
  wire [31:0] port_wr_data;

  assign write_clk    = bist_en ? bist_clk : wr_clk;
  assign read_clk     = bist_en ? bist_clk : rd_clk;
  assign port_write   = bist_en ? bist_write & ~scan_en : write_access;
  assign port_read    = bist_en ? bist_read & ~scan_en : read_access;
  assign port_wr_addr = bist_en ? bist_addr : wr_addr;
  assign port_rd_addr = bist_en ? bist_addr : rd_addr;
  assign port_wr_data = bist_en ? bist_data : wr_data;

  // Port 0 writes, port 1 reads
  wire [31:0] macro_data;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (write_clk),
    .csb0   (~port_write),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (port_wr_addr),
    .din0   (port_wr_data),
    .dout0  (),
    .clk1   (read_clk),
    .csb1   (~port_read),
    .addr1  (port_rd_addr),
    .dout1  (macro_data)
  );

  // Read data hold. The macro drives its output from the falling edge after
  // the access until just after the next rising edge, then lets it go. The
  // word is passed straight through in the cycle after a read and kept in
  // read_hold after that, which gives the same registered read as IHP.
  reg        read_pending;
  reg [31:0] read_hold;

  always @(posedge read_clk) begin
    read_pending <= port_read;
    if (read_pending) begin
      read_hold <= macro_data;
    end
  end

  assign rd_data = read_pending ? macro_data : read_hold;

endmodule
