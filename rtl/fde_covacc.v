// ===========================================================================
// fde_covacc.v  Residual covariance accumulator, 16 terms per bin
// ===========================================================================

module fde_covacc (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          adv,
  input          blk_start,
  input  [2:0]   nu,
  input  [127:0] residual,
  output         cov_en,
  output         cov_wr,
  output [7:0]   cov_addr,
  output [255:0] cov_wr_data,
  input  [255:0] cov_rd_data
);

  // ===========================================================================
  // Schedule, advance cycles from the block start
  // ===========================================================================

  localparam [12:0] MAC_START     = 13'd2150;
  localparam [12:0] LAST_SLOT     = 13'd2040;
  localparam [12:0] OPERAND_FIRST = MAC_START + 13'd9;
  localparam [12:0] READ_SET      = MAC_START + 13'd20;
  localparam [12:0] CAPTURE       = MAC_START + 13'd22;
  localparam [12:0] UPDATE_FIRST  = MAC_START + 13'd23;
  localparam [12:0] UPDATE_SECOND = MAC_START + 13'd24;
  localparam [12:0] PASS_END      = MAC_START + LAST_SLOT + 13'd26;
  localparam [12:0] GATE_OPEN     = MAC_START - 13'd1;

  localparam [15:0] LFSR_SEED = 16'hACE1;
  localparam [15:0] LFSR_TAPS = 16'hB400;

  // ===========================================================================
  // Advance counter and coarse clock gate (ungated clock)
  // ===========================================================================

  reg  [12:0] advance_q;
  reg         gate_en_q;
  wire        gclk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_q <= PASS_END;
    end else if (adv) begin
      if (blk_start) begin
        advance_q <= 13'd1;
      end else if (advance_q != PASS_END) begin
        advance_q <= advance_q + 13'd1;
      end
    end
  end

  // Open from the cycle before the pass, so the first advance edge is clocked
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_en_q <= 1'b0;
    end else begin
      gate_en_q <= (advance_q >= GATE_OPEN) && (advance_q != PASS_END);
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en_q),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // ===========================================================================
  // Event decode
  // ===========================================================================

  // Every event recurs once per bin, 8 cycles apart, at a fixed phase. The
  // counter stops at PASS_END before any event of a bin 256, so the window
  // needs no upper bound.
  wire in_read;
  wire in_capture;
  wire in_update_first;
  wire in_update_second;
  wire do_read;
  wire do_capture;
  wire do_update_first;
  wire do_update_second;

  assign in_read          = (advance_q >= READ_SET);
  assign in_capture       = (advance_q >= CAPTURE);
  assign in_update_first  = (advance_q >= UPDATE_FIRST);
  assign in_update_second = (advance_q >= UPDATE_SECOND);

  assign do_read          = adv && in_read && (advance_q[2:0] == READ_SET[2:0]);
  assign do_capture       = adv && in_capture && (advance_q[2:0] == CAPTURE[2:0]);
  assign do_update_first  = adv && in_update_first && (advance_q[2:0] == UPDATE_FIRST[2:0]);
  assign do_update_second = adv && in_update_second && (advance_q[2:0] == UPDATE_SECOND[2:0]);

  // Terms 8 to 15 in the second update cycle
  wire second_half;

  assign second_half = (advance_q[2:0] == UPDATE_SECOND[2:0]);

  // Term pair of this operand cycle, 0 to 7
  wire [2:0] operand_index;

  assign operand_index = advance_q[2:0] - OPERAND_FIRST[2:0];

  // ===========================================================================
  // Operand selection
  // ===========================================================================

  // Pairs 0 and 1 hold two diagonal terms each (antennas 0, 1 and 2, 3);
  // pairs 2 to 7 hold the real and imaginary part of R10, R20, R21, R30,
  // R31 and R32.
  reg  [1:0] first_antenna;
  reg  [1:0] second_antenna;
  wire       diagonal;

  always @(*) begin
    case (operand_index)
      3'd0:    first_antenna = 2'd0;
      3'd1:    first_antenna = 2'd2;
      3'd2:    first_antenna = 2'd1;
      3'd3:    first_antenna = 2'd2;
      3'd4:    first_antenna = 2'd2;
      default: first_antenna = 2'd3;
    endcase
  end

  always @(*) begin
    case (operand_index)
      3'd0:    second_antenna = 2'd1;
      3'd1:    second_antenna = 2'd3;
      3'd2:    second_antenna = 2'd0;
      3'd3:    second_antenna = 2'd0;
      3'd4:    second_antenna = 2'd1;
      3'd5:    second_antenna = 2'd0;
      3'd6:    second_antenna = 2'd1;
      default: second_antenna = 2'd2;
    endcase
  end

  assign diagonal = (operand_index[2:1] == 2'b00);

  wire [31:0] first_word;
  wire [31:0] second_word;
  wire [15:0] first_re;
  wire [15:0] first_im;
  wire [15:0] second_re;
  wire [15:0] second_im;

  assign first_word  = residual[32 * first_antenna +: 32];
  assign second_word = residual[32 * second_antenna +: 32];
  assign first_re    = first_word[31:16];
  assign first_im    = first_word[15:0];
  assign second_re   = second_word[31:16];
  assign second_im   = second_word[15:0];

  // The imaginary part of R(i, j) subtracts its second product
  wire [16:0] second_im_wide;

  assign second_im_wide = {second_im[15], second_im};

  // Multiplier operands
  reg  [15:0] operand_a0_q;
  reg  [15:0] operand_b0_q;
  reg  [15:0] operand_a1_q;
  reg  [15:0] operand_b1_q;
  reg  [15:0] operand_a2_q;
  reg  [15:0] operand_b2_q;
  reg  [15:0] operand_a3_q;
  reg  [16:0] operand_b3_q;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a0_q <= 16'd0;
      operand_b0_q <= 16'd0;
      operand_a1_q <= 16'd0;
      operand_b1_q <= 16'd0;
      operand_a2_q <= 16'd0;
      operand_b2_q <= 16'd0;
      operand_a3_q <= 16'd0;
      operand_b3_q <= 17'd0;
    end else if (adv) begin
      operand_a0_q <= first_re;
      operand_b0_q <= diagonal ? first_re : second_re;
      operand_a1_q <= first_im;
      operand_b1_q <= diagonal ? first_im : second_im;
      operand_a2_q <= diagonal ? second_re : first_im;
      operand_b2_q <= second_re;
      operand_a3_q <= diagonal ? second_im : first_re;
      operand_b3_q <= diagonal ? second_im_wide : -second_im_wide;
    end
  end

  // ===========================================================================
  // Term pair: two products each, round at bit 15, saturate
  // ===========================================================================

  // Each term is one sum of two products, built as a single adder tree. A
  // diagonal term is never negative, so its limit of 32767 is the positive
  // bound of the common 16-bit saturation. Bits 14:0 are rounded off.
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [33:0] even_sum;
  wire signed [33:0] odd_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        [15:0] even_term;
  wire        [15:0] odd_term;

  assign even_sum  = $signed(operand_a0_q) * $signed(operand_b0_q)
                   + $signed(operand_a1_q) * $signed(operand_b1_q) + 34'sh4000;
  assign odd_sum   = $signed(operand_a2_q) * $signed(operand_b2_q)
                   + $signed(operand_a3_q) * $signed(operand_b3_q) + 34'sh4000;
  assign even_term = saturate16(even_sum[32:15]);
  assign odd_term  = saturate16(odd_sum[32:15]);

  function [15:0] saturate16;
    input [17:0] value;
    begin
      if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
        saturate16 = value[15:0];
      end else if (value[17]) begin
        saturate16 = 16'h8000;
      end else begin
        saturate16 = 16'h7FFF;
      end
    end
  endfunction

  // Term line, 13 pairs with the newest in 31:0. The update of bin k takes
  // its pairs from positions 5 to 12, while pairs 0 to 4 of bin k + 1
  // already fill positions 0 to 4.
  reg [415:0] term_line_q;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      term_line_q <= 416'd0;
    end else if (adv) begin
      term_line_q <= {term_line_q[383:0], odd_term, even_term};
    end
  end

  // ===========================================================================
  // Dither LFSR, 8 steps per update cycle
  // ===========================================================================

  function [15:0] lfsr_next;
    input [15:0] state;
    begin
      if (state[0]) begin
        lfsr_next = {1'b0, state[15:1]} ^ LFSR_TAPS;
      end else begin
        lfsr_next = {1'b0, state[15:1]};
      end
    end
  endfunction

  reg  [15:0]  lfsr_q;
  reg  [143:0] lfsr_states;
  wire [6:0]   dither_mask;

  always @(*) begin : lfsr_unroll
    integer step;
    lfsr_states[15:0] = lfsr_q;
    for (step = 1; step <= 8; step = step + 1) begin
      lfsr_states[16 * step +: 16] = lfsr_next(lfsr_states[16 * (step - 1) +: 16]);
    end
  end

  assign dither_mask = ~(7'h7F << nu);

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr_q <= LFSR_SEED;
    end else if (do_update_first || do_update_second) begin
      lfsr_q <= lfsr_states[143:128];
    end
  end

  // ===========================================================================
  // Update R + ((P - R + u) >> nu), terms 0-7 then 8-15
  // ===========================================================================

  // The read data register rotates by half a word in each update cycle:
  // the lanes take terms from 127:0 and return the new terms to 255:128,
  // so after both cycles it holds the new bin in order for the write.
  reg  [255:0] cov_q;
  wire [127:0] updated;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      wire        [15:0] target_low;
      wire        [15:0] target_high;
      wire        [15:0] target;
      wire        [15:0] current;
      wire        [6:0]  dither;
      wire signed [17:0] difference;

      // The new term lies between R and P, so bits 17:16 of the step
      // cancel in the 16-bit sum.
      /* verilator lint_off UNUSEDSIGNAL */
      wire signed [17:0] increment;
      /* verilator lint_on UNUSEDSIGNAL */

      // Pair i of the bin sits at line position 12 - i in the first update
      // cycle and 13 - i in the second
      assign target_low  = term_line_q[32 * (12 - lane / 2) + 16 * (lane % 2) +: 16];
      assign target_high = term_line_q[32 * (9 - lane / 2) + 16 * (lane % 2) +: 16];
      assign target      = second_half ? target_high : target_low;
      assign current     = cov_q[16 * lane +: 16];
      assign dither      = lfsr_states[16 * lane +: 7] & dither_mask;

      assign difference = {{2{target[15]}}, target} - {{2{current[15]}}, current} + {11'd0, dither};
      assign increment  = difference >>> nu;

      assign updated[16 * lane +: 16] = current + increment[15:0];
    end
  endgenerate

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cov_q <= 256'd0;
    end else if (do_capture) begin
      cov_q <= cov_rd_data;
    end else if (do_update_first || do_update_second) begin
      cov_q <= {updated, cov_q[255:128]};
    end
  end

  // ===========================================================================
  // Memory access
  // ===========================================================================

  reg       access_q;
  reg       write_q;
  reg [7:0] addr_q;

  wire [7:0] read_bin;

  // The read decode falls in cycle 2170 + 8k, so k = cycle / 8 - 271, or
  // cycle / 8 - 15 modulo 256
  assign read_bin = advance_q[10:3] - 8'd15;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      write_q  <= 1'b0;
      addr_q   <= 8'd0;
    end else if (adv) begin
      access_q <= do_read || do_update_second;
      write_q  <= do_update_second;
      if (do_read) begin
        addr_q <= read_bin;
      end
    end
  end

  assign cov_en      = access_q & adv;
  assign cov_wr      = write_q & adv;
  assign cov_addr    = addr_q;
  assign cov_wr_data = cov_q;

endmodule
