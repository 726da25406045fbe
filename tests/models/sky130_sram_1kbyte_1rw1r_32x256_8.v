// ===========================================================================
// sky130_sram_1kbyte_1rw1r_32x256_8.v  Cycle model of the sky130 1rw1r SRAM
// ===========================================================================

// Stands in for the kit's model, which prints every access and needs
// delays. As on the macro, inputs are taken on the rising edge, the array
// is written and read on the falling edge, and the read data is unknown
// again from the next rising edge.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);

  reg [31:0] memory [0:255];

  // Port 0, read and write
  reg        select0;
  reg        write0;
  reg [3:0]  mask0;
  reg [7:0]  address0;
  reg [31:0] data0;
  reg [31:0] read0;

  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      select0  <= ~csb0;
      write0   <= ~web0;
      mask0    <= wmask0;
      address0 <= addr0;
      data0    <= din0;
      read0    <= 32'bx;
    end else begin
      if (select0 && write0) begin
        if (mask0[0]) memory[address0][7:0]   <= data0[7:0];
        if (mask0[1]) memory[address0][15:8]  <= data0[15:8];
        if (mask0[2]) memory[address0][23:16] <= data0[23:16];
        if (mask0[3]) memory[address0][31:24] <= data0[31:24];
      end
      if (select0 && !write0) begin
        read0 <= memory[address0];
      end
    end
  end

  assign dout0 = read0;

  // Port 1, read only
  reg        select1;
  reg [7:0]  address1;
  reg [31:0] read1;

  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      select1  <= ~csb1;
      address1 <= addr1;
      read1    <= 32'bx;
    end else if (select1) begin
      read1 <= memory[address1];
    end
  end

  assign dout1 = read1;

endmodule
