// ===========================================================================
// faulty_2p256x32.sv  Two-port 256x32 SRAM model with planted faults
// ===========================================================================

`timescale 1ns / 1ps

// Stands in for the kit's macro of the same name, with its ports and the
// test port selection of each port, so that the kit wrapper runs unchanged
// above it. Both ports reach one array, and a read in the edge of a write
// to the same word returns the old word, as in the kit's model.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  import mbist_faults::*;

  // ===========================================================================
  // Test port selection
  // ===========================================================================

  wire        clock_a   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable_a  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write_a   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read_a    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  address_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data_a    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] mask_a    = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire        clock_b   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        enable_b  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        write_b   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        read_b    = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [7:0]  address_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] data_b    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] mask_b    = B_BIST_EN ? B_BIST_BM   : B_BM;

  // ===========================================================================
  // Array and fault
  // ===========================================================================

  logic [31:0] memory [0:255];
  logic [31:0] read_data_a;
  logic [31:0] read_data_b;
  int          id;
  int          writes;
  int          seen_generation;

  initial begin
    id              = enrol($sformatf("%m"));
    writes          = 0;
    seen_generation = 0;
  end

  // An address that reaches no word reads all ones, as from bit lines left
  // precharged
  function automatic logic [31:0] fetch(fault_t fault, logic [7:0] at);
    int          word;
    logic [63:0] value;

    if ($isunknown(at)) begin
      return 'x;
    end
    word = word_of(fault, int'(at));
    if (word < 0) begin
      return '1;
    end
    value = read_value(fault, word, {32'd0, memory[word]});
    return value[31:0];
  endfunction

  // Cell flipped by a read of its word
  task automatic flip_after_read(fault_t fault, logic [7:0] at);
    if (!$isunknown(at) && flips_on_read(fault, word_of(fault, int'(at)))) begin
      memory[fault.word][fault.bit_index] <= ~memory[fault.word][fault.bit_index];
    end
  endtask

  // Write, with the fault's effects on this word and on others. A flip
  // planted for the write count lands after that write.
  task automatic store(fault_t fault, logic [7:0] at, logic [31:0] value, logic [31:0] bits,
                       output logic [31:0] new_word);
    int          word;
    logic [63:0] old_word;
    logic [63:0] next_word;

    if (seen_generation != generation) begin
      seen_generation = generation;
      writes          = 0;
    end
    writes++;

    new_word = 'x;
    word     = $isunknown(at) ? -1 : word_of(fault, int'(at));
    if (word >= 0) begin
      old_word  = {32'd0, memory[word]};
      next_word = stored(fault, word, old_word, (old_word & ~{32'd0, bits}) | ({32'd0, value} & {32'd0, bits}));
      if (fault.kind == LATE_FLIP && writes == fault.after_writes && word == fault.word) begin
        next_word[fault.bit_index] = ~next_word[fault.bit_index];
      end
      new_word     = next_word[31:0];
      memory[word] <= new_word;
      if (couples_other(fault, word, old_word, next_word)) begin
        memory[fault.word][fault.bit_index] <= disturbed(fault, memory[fault.word][fault.bit_index]);
      end
    end
    if (fault.kind == LATE_FLIP && writes == fault.after_writes && word != fault.word) begin
      memory[fault.word][fault.bit_index] <= ~memory[fault.word][fault.bit_index];
    end
  endtask

  // ===========================================================================
  // Port A
  // ===========================================================================

  always @(posedge clock_a) begin
    logic [31:0] new_word;

    if (enable_a == 1'b1 && write_a == 1'b1) begin
      store(faults[id], address_a, data_a, mask_a, new_word);
      if (read_a == 1'b1) begin
        read_data_a <= new_word;
      end
    end else if (enable_a == 1'b1 && read_a == 1'b1) begin
      read_data_a <= fetch(faults[id], address_a);
      flip_after_read(faults[id], address_a);
    end
  end

  // ===========================================================================
  // Port B
  // ===========================================================================

  always @(posedge clock_b) begin
    logic [31:0] new_word;

    if (enable_b == 1'b1 && write_b == 1'b1) begin
      store(faults[id], address_b, data_b, mask_b, new_word);
      if (read_b == 1'b1) begin
        read_data_b <= new_word;
      end
    end else if (enable_b == 1'b1 && read_b == 1'b1) begin
      read_data_b <= fetch(faults[id], address_b);
      flip_after_read(faults[id], address_b);
    end
  end

  assign A_DOUT = read_data_a;
  assign B_DOUT = read_data_b;

endmodule
