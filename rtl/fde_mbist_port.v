// ===========================================================================
// fde_mbist_port.v  Memory self-test pattern and compare at one memory
// ===========================================================================

module fde_mbist_port #(
  parameter WIDTH = 64,
  parameter GROUP = 8,
  parameter LOCAL = 1
) (
  input              clk,
  input              rst_n,

  // from the controller: background and value a cycle ahead with LOCAL,
  // else registered for the write and for the compare
  input              clear,
  input  [2:0]       background,
  input              value,
  input  [2:0]       compare_background,
  input              compare_value,
  input              compare,

  // test port of the memory wrapper
  output [WIDTH-1:0] mem_data,
  input  [WIDTH-1:0] mem_rd_data,

  output             fail
);

  localparam GROUPS = WIDTH / GROUP;

  // ===========================================================================
  // Backgrounds
  // ===========================================================================

  // Background 0 is all zeros. Background k sets bit i where bit k-1 of i
  // is 0, which gives 0x5555..., 0x3333... up to 0x00000000FFFFFFFF.
  function [WIDTH-1:0] pattern;
    input [2:0] index;
    input       invert;
    integer     bit_index;
    reg   [5:0] position;
    reg         stripe;
    begin
      for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin
        position = bit_index[5:0];
        case (index)
          3'd1:    stripe = ~position[0];
          3'd2:    stripe = ~position[1];
          3'd3:    stripe = ~position[2];
          3'd4:    stripe = ~position[3];
          3'd5:    stripe = ~position[4];
          3'd6:    stripe = ~position[5];
          default: stripe = 1'b0;
        endcase
        pattern[bit_index] = invert ^ stripe;
      end
    end
  endfunction

  // ===========================================================================
  // Write word
  // ===========================================================================

  // The controller's registers drive the macro's address and enables. With
  // LOCAL the background and value are registered here, one copy a memory,
  // so that each memory's words are expanded beside it. Shared registers
  // would let synthesis merge the expansions of memories far apart.
  wire [2:0] write_background;
  wire       write_value;
  wire [2:0] expect_background;
  wire       expect_value;

  generate
    if (LOCAL) begin : g_local
      reg  [2:0] background_q;
      reg        value_q;
      reg  [2:0] compare_background_q;
      reg        compare_value_q;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          background_q         <= 3'd0;
          value_q              <= 1'b0;
          compare_background_q <= 3'd0;
          compare_value_q      <= 1'b0;
        end else begin
          background_q         <= background;
          value_q              <= value;
          compare_background_q <= background_q;
          compare_value_q      <= value_q;
        end
      end

      assign write_background  = background_q;
      assign write_value       = value_q;
      assign expect_background = compare_background_q;
      assign expect_value      = compare_value_q;
    end else begin : g_shared
      assign write_background  = background;
      assign write_value       = value;
      assign expect_background = compare_background;
      assign expect_value      = compare_value;
    end
  endgenerate

  assign mem_data = pattern(write_background, write_value);

  // ===========================================================================
  // Compare, in the cycle of the read data
  // ===========================================================================

  // The read data is the memory's late output, so it meets one XOR a bit
  // and an OR of GROUP bits before a register. The expected word comes
  // from registers and is ready early in the cycle.
  wire [WIDTH-1:0] expected   = pattern(expect_background, expect_value);
  wire [WIDTH-1:0] difference = mem_rd_data ^ expected;

  reg  [GROUPS-1:0] mismatch_q;
  reg               checked_q;

  integer group;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q <= {GROUPS{1'b0}};
      checked_q  <= 1'b0;
    end else begin
      for (group = 0; group < GROUPS; group = group + 1) begin
        mismatch_q[group] <= |difference[GROUP * group +: GROUP];
      end
      checked_q <= compare;
    end
  end

  // ===========================================================================
  // Sticky fail bit
  // ===========================================================================

  reg fail_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (clear) begin
      fail_q <= 1'b0;
    end else if (checked_q && (|mismatch_q)) begin
      fail_q <= 1'b1;
    end
  end

  assign fail = fail_q;

endmodule
