// ===========================================================================
// faulty_1p256x64.sv  Single-port 256x64 SRAM model with planted faults
// ===========================================================================

`timescale 1ns / 1ps

// Stands in for the kit's macro of the same name, with its ports and its
// test port selection, so that the kit wrapper runs unchanged above it.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  import mbist_faults::*;

  // ===========================================================================
  // Test port selection
  // ===========================================================================

  wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  // ===========================================================================
  // Array and fault
  // ===========================================================================

  logic [63:0] memory [0:255];
  logic [63:0] read_data;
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
  function automatic logic [63:0] fetch(fault_t fault, logic [7:0] at);
    int word;

    if ($isunknown(at)) begin
      return 'x;
    end
    word = word_of(fault, int'(at));
    if (word < 0) begin
      return '1;
    end
    return read_value(fault, word, memory[word]);
  endfunction

  // Cell flipped by a read of its word
  task automatic flip_after_read(fault_t fault, logic [7:0] at);
    if (!$isunknown(at) && flips_on_read(fault, word_of(fault, int'(at)))) begin
      memory[fault.word][fault.bit_index] <= ~memory[fault.word][fault.bit_index];
    end
  endtask

  // Write, with the fault's effects on this word and on others. A flip
  // planted for the write count lands after that write.
  task automatic store(fault_t fault, logic [7:0] at, logic [63:0] value, logic [63:0] bits,
                       output logic [63:0] new_word);
    int          word;
    logic [63:0] old_word;

    if (seen_generation != generation) begin
      seen_generation = generation;
      writes          = 0;
    end
    writes++;

    new_word = 'x;
    word     = $isunknown(at) ? -1 : word_of(fault, int'(at));
    if (word >= 0) begin
      old_word = memory[word];
      new_word = stored(fault, word, old_word, (old_word & ~bits) | (value & bits));
      if (fault.kind == LATE_FLIP && writes == fault.after_writes && word == fault.word) begin
        new_word[fault.bit_index] = ~new_word[fault.bit_index];
      end
      memory[word] <= new_word;
      if (couples_other(fault, word, old_word, new_word)) begin
        memory[fault.word][fault.bit_index] <= disturbed(fault, memory[fault.word][fault.bit_index]);
      end
    end
    if (fault.kind == LATE_FLIP && writes == fault.after_writes && word != fault.word) begin
      memory[fault.word][fault.bit_index] <= ~memory[fault.word][fault.bit_index];
    end
  endtask

  // ===========================================================================
  // Access
  // ===========================================================================

  always @(posedge clock) begin
    logic [63:0] new_word;

    if (enable == 1'b1 && write == 1'b1) begin
      store(faults[id], address, data, mask, new_word);
      if (read == 1'b1) begin
        read_data <= new_word;
      end
    end else if (enable == 1'b1 && read == 1'b1) begin
      read_data <= fetch(faults[id], address);
      flip_after_read(faults[id], address);
    end
  end

  assign A_DOUT = read_data;

endmodule
