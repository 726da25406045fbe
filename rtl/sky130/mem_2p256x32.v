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
  input         scan_en
);

  // Accesses, held off while scan shifts
  wire write_access;
  wire read_access;

  assign write_access = wr_en & ~scan_en;
  assign read_access  = rd_en & ~scan_en;

  // Port 0 writes, port 1 reads
  wire [31:0] macro_data;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (wr_clk),
    .csb0   (~write_access),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (rd_clk),
    .csb1   (~read_access),
    .addr1  (rd_addr),
    .dout1  (macro_data)
  );

  // Read data hold. The macro drives its output from the falling edge after
  // the access until just after the next rising edge, then lets it go. The
  // word is passed straight through in the cycle after a read and kept in
  // read_hold after that, which gives the same registered read as IHP.
  reg        read_pending;
  reg [31:0] read_hold;

  always @(posedge rd_clk) begin
    read_pending <= read_access;
    if (read_pending) begin
      read_hold <= macro_data;
    end
  end

  assign rd_data = read_pending ? macro_data : read_hold;

endmodule
