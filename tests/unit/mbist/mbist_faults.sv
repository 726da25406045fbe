// ===========================================================================
// mbist_faults.sv  Planted memory faults of the self-test bench
// ===========================================================================

`timescale 1ns / 1ps

package mbist_faults;

  // ===========================================================================
  // Fault kinds
  // ===========================================================================

  typedef enum int {
    NO_FAULT,
    STUCK_AT,
    TRANSITION,
    COUPLING_IDEMPOTENT,
    COUPLING_INVERSION,
    DECODER_ALIAS,
    DECODER_OPEN,
    LATE_FLIP,
    DECEPTIVE_READ
  } kind_t;

  // A cell is a bit of a word. Stuck and forced values and the edges are
  // physical values in the array, not the march's logical 0 and 1.
  typedef struct {
    kind_t kind;
    int    word;            // victim word, or the address of a decoder fault
    int    bit_index;       // victim bit
    bit    value;           // stuck or forced value
    bit    rising;          // edge that fails or that couples: 1 for 0 to 1
    int    aggressor_word;  // coupling aggressor, or the word an alias reaches
    int    aggressor_bit;
    int    after_writes;    // a late flip follows this write
  } fault_t;

  localparam fault_t CLEAN = '{kind: NO_FAULT, word: 0, bit_index: 0, value: 1'b0, rising: 1'b0,
                               aggressor_word: 0, aggressor_bit: 0, after_writes: 0};

  // ===========================================================================
  // Models and their faults
  // ===========================================================================

  // Each model enrols its own path at time 0. A plant or clear bumps the
  // generation, on which the models restart their write counts.
  string  paths [$];
  fault_t faults [$];
  int     generation = 0;

  function automatic int enrol(string path);
    paths.push_back(path);
    faults.push_back(CLEAN);
    return paths.size() - 1;
  endfunction

  function automatic void clear_all();
    foreach (faults[index]) begin
      faults[index] = CLEAN;
    end
    generation++;
  endfunction

  // Index of the model at a path, -1 when none is there
  function automatic int find(string path);
    foreach (paths[index]) begin
      if (paths[index] == path) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic int plant(string path, fault_t fault);
    int index;

    index = find(path);
    if (index >= 0) begin
      faults[index] = fault;
      generation++;
    end
    return index;
  endfunction

  // ===========================================================================
  // Array behaviour
  // ===========================================================================

  // Word reached by an address, -1 for none
  function automatic int word_of(fault_t fault, int address);
    if (fault.kind == DECODER_OPEN && address == fault.word) begin
      return -1;
    end
    if (fault.kind == DECODER_ALIAS && address == fault.word) begin
      return fault.aggressor_word;
    end
    return address;
  endfunction

  // Word as stored after a write of new_word over old_word: the victim
  // cell's own faults and a coupling inside the word
  function automatic logic [63:0] stored(fault_t fault, int word, logic [63:0] old_word, logic [63:0] new_word);
    logic [63:0] result;
    logic        old_bit;
    logic        new_bit;

    result = new_word;
    if (word != fault.word) begin
      return result;
    end

    old_bit = old_word[fault.bit_index];
    new_bit  = new_word[fault.bit_index];
    case (fault.kind)
      STUCK_AT: begin
        result[fault.bit_index] = fault.value;
      end
      TRANSITION: begin
        if (fault.rising && old_bit === 1'b0 && new_bit === 1'b1) begin
          result[fault.bit_index] = 1'b0;
        end
        if (!fault.rising && old_bit === 1'b1 && new_bit === 1'b0) begin
          result[fault.bit_index] = 1'b1;
        end
      end
      COUPLING_IDEMPOTENT, COUPLING_INVERSION: begin
        if (fault.aggressor_word == word && aggressor_edge(fault, old_word, new_word)) begin
          result[fault.bit_index] = disturbed(fault, result[fault.bit_index]);
        end
      end
      default: begin
      end
    endcase
    return result;
  endfunction

  // The aggressor cell makes the coupling edge in this write
  function automatic bit aggressor_edge(fault_t fault, logic [63:0] old_word, logic [63:0] new_word);
    logic old_bit;
    logic new_bit;

    old_bit = old_word[fault.aggressor_bit];
    new_bit  = new_word[fault.aggressor_bit];
    if (fault.rising) begin
      return old_bit === 1'b0 && new_bit === 1'b1;
    end
    return old_bit === 1'b1 && new_bit === 1'b0;
  endfunction

  // A write to another word disturbs the victim word
  function automatic bit couples_other(fault_t fault, int word, logic [63:0] old_word, logic [63:0] new_word);
    if (fault.kind != COUPLING_IDEMPOTENT && fault.kind != COUPLING_INVERSION) begin
      return 1'b0;
    end
    return fault.aggressor_word == word && fault.word != word && aggressor_edge(fault, old_word, new_word);
  endfunction

  function automatic logic disturbed(fault_t fault, logic value);
    if (fault.kind == COUPLING_INVERSION) begin
      return ~value;
    end
    return fault.value;
  endfunction

  // A deceptive read returns the stored word and then flips the cell
  function automatic bit flips_on_read(fault_t fault, int word);
    return fault.kind == DECEPTIVE_READ && word == fault.word;
  endfunction

  // Word as read: a stuck cell reads its value, whatever was last written
  function automatic logic [63:0] read_value(fault_t fault, int word, logic [63:0] value);
    logic [63:0] result;

    result = value;
    if (fault.kind == STUCK_AT && word == fault.word) begin
      result[fault.bit_index] = fault.value;
    end
    return result;
  endfunction

endpackage
