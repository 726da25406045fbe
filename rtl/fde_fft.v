// ===========================================================================
// fde_fft.v  256-point radix-2 DIF FFT with block floating point
// ===========================================================================

module fde_fft (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          adv,
  input          start,
  input          zero_old,
  input          half,
  input  [3:0]   out_exp,
  output         osb_rd_en,
  output [7:0]   osb_rd_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  [31:0]  osb_rd_data,
  input  [127:0] early_words,
  // verilator lint_on UNUSEDSIGNAL
  output         bin_wr_en,
  output [7:0]   bin_wr_addr,
  output [31:0]  bin_wr_data,
  output [3:0]   blk_exp,
  output         sat_pulse,

  // memory test of the work memory
  input          bist_clk,
  input          bist_en,
  input          bist_write,
  input          bist_read,
  input  [7:0]   bist_addr,
  input  [31:0]  bist_data,
  output [31:0]  work_data
);

  // ===========================================================================
  // Constants
  // ===========================================================================

  // A stage takes 267 advance cycles: 256 reads, then the pipeline drains
  // before the next stage reads. The stage 8 bin writes then fall in advance
  // cycles 1,879 to 2,134.
  localparam [8:0] STEP_LAST    = 9'd266;
  localparam [2:0] STAGE_LAST   = 3'd7;

  localparam [1:0] SOURCE_WORK  = 2'd0;
  localparam [1:0] SOURCE_OSB   = 2'd1;
  localparam [1:0] SOURCE_EARLY = 2'd2;
  localparam [1:0] SOURCE_ZERO  = 2'd3;

  // ===========================================================================
  // Address helpers
  // ===========================================================================

  // word of butterfly step[7:1], side step[0], in stage (0 to 7)
  function [7:0] butterfly_addr;
    input [2:0] stage;
    input [7:0] step;
    begin
      case (stage)
        3'd0:    butterfly_addr = {step[0], step[7:1]};
        3'd1:    butterfly_addr = {step[7], step[0], step[6:1]};
        3'd2:    butterfly_addr = {step[7:6], step[0], step[5:1]};
        3'd3:    butterfly_addr = {step[7:5], step[0], step[4:1]};
        3'd4:    butterfly_addr = {step[7:4], step[0], step[3:1]};
        3'd5:    butterfly_addr = {step[7:3], step[0], step[2:1]};
        3'd6:    butterfly_addr = {step[7:2], step[0], step[1]};
        default: butterfly_addr = step;
      endcase
    end
  endfunction

  function [7:0] bit_reverse;
    input [7:0] value;
    integer bit_index;
    begin
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
        bit_reverse[bit_index] = value[7 - bit_index];
      end
    end
  endfunction

  // ===========================================================================
  // Output shift and saturation
  // ===========================================================================

  // {overflow, sign, word}: right shift by amount + 1 keeping the last bit
  // shifted out, or left shift by amount with its overflow
  function [17:0] shift_output;
    input [15:0] value;
    input        right;
    input [3:0]  amount;
    reg   [16:0] partial;
    reg   [30:0] widened;
    begin
      partial  = $signed({value[15], value}) >>> amount;
      widened  = {{15{value[15]}}, value} << amount;

      if (right) begin
        shift_output = {1'b0, partial};
      end else begin
        shift_output = {~(&widened[30:15]) & (|widened[30:15]), value[15], widened[15:0]};
      end
    end
  endfunction

  // {saturated, value}: round half up, or saturate to 16 bits
  function [16:0] round_output;
    input [17:0] shifted;
    input        right;
    begin
      if (right) begin
        round_output = {1'b0, shifted[16:1] + {15'd0, shifted[0]}};
      end else if (shifted[17] & shifted[16]) begin
        round_output = {1'b1, 16'h8000};
      end else if (shifted[17]) begin
        round_output = {1'b1, 16'h7fff};
      end else begin
        round_output = {1'b0, shifted[15:0]};
      end
    end
  endfunction

  // ===========================================================================
  // Clock gate and block launch (ungated clock)
  // ===========================================================================

  wire gclk;
  reg  gate_en_q;
  reg  begin_q;
  reg  active_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_en_q <= 1'b0;
      begin_q   <= 1'b0;
    end else begin
      gate_en_q <= start | begin_q | active_q;
      if (adv) begin
        begin_q <= start;
      end

      // no block start while the last block is in the FFT
      assert (!(start & (begin_q | active_q)));
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en_q),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // ===========================================================================
  // Stage sequencer
  // ===========================================================================

  reg  [8:0] step_q;
  reg  [2:0] stage_q;
  reg  [1:0] shift_q;
  reg  [3:0] exponent_q;
  reg  [3:0] blk_exp_q;
  reg        peak13_q;
  reg        peak14_q;

  wire       running    = begin_q | active_q;
  wire       read_valid = running & ~step_q[8];
  wire       stage_end  = running & (step_q == STEP_LAST);
  wire [1:0] next_shift = peak14_q ? 2'd2 : {1'b0, peak13_q};

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      active_q   <= 1'b0;
      step_q     <= 9'd0;
      stage_q    <= 3'd0;
      shift_q    <= 2'd0;
      exponent_q <= 4'd0;
      blk_exp_q  <= 4'd0;
    end else if (adv) begin
      if (begin_q) begin
        active_q   <= 1'b1;
        shift_q    <= 2'd0;
        exponent_q <= 4'd0;
      end

      if (stage_end) begin
        step_q  <= 9'd0;
        stage_q <= stage_q + 3'd1;
      end else if (running) begin
        step_q <= step_q + 9'd1;
      end

      // shift of the next stage from this stage's peak
      if (stage_end & (stage_q != STAGE_LAST)) begin
        shift_q    <= next_shift;
        exponent_q <= exponent_q + {2'd0, next_shift};
      end

      if (stage_end & (stage_q == STAGE_LAST)) begin
        active_q  <= 1'b0;
        blk_exp_q <= exponent_q;
      end
    end
  end

  // ===========================================================================
  // Read requests (pipeline step 0)
  // ===========================================================================

  reg        rd_en_q;
  reg  [7:0] rd_addr_q;
  reg        osb_rd_en_q;
  reg  [7:0] osb_rd_addr_q;
  reg  [6:1] valid_q;
  reg  [3:0] source1_q;
  reg  [3:0] source2_q;
  reg  [3:0] source3_q;

  // stage 1 source of each word
  wire       read_side  = step_q[0];
  wire       read_first = (stage_q == 3'd0);
  wire       read_older = read_first & ~read_side;
  wire       read_early = read_older & (step_q[7:3] == 5'd0);
  wire [1:0] read_source = ~read_first            ? SOURCE_WORK  :
                           (read_older & zero_old) ? SOURCE_ZERO  :
                           read_early              ? SOURCE_EARLY :
                                                     SOURCE_OSB;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q       <= 1'b0;
      rd_addr_q     <= 8'd0;
      osb_rd_en_q   <= 1'b0;
      osb_rd_addr_q <= 8'd0;
      valid_q       <= 6'd0;
      source1_q     <= 4'd0;
      source2_q     <= 4'd0;
      source3_q     <= 4'd0;
    end else if (adv) begin
      rd_en_q       <= read_valid & (read_source == SOURCE_WORK);
      rd_addr_q     <= butterfly_addr(stage_q, step_q[7:0]);
      osb_rd_en_q   <= read_valid & (read_source == SOURCE_OSB);
      osb_rd_addr_q <= {read_side ? half : ~half, step_q[7:1]};
      valid_q       <= {valid_q[5:1], read_valid};
      source1_q     <= {read_source, step_q[2:1]};
      source2_q     <= source1_q;
      source3_q     <= source2_q;
    end
  end

  assign osb_rd_en   = osb_rd_en_q & adv;
  assign osb_rd_addr = osb_rd_addr_q;

  // ===========================================================================
  // Work memory
  // ===========================================================================

  reg         wr_en_q;
  reg  [7:0]  wr_addr_q;
  reg  [31:0] wr_data_q;
  wire [31:0] work_rd_data;

  mem_2p256x32 u_work (
    .wr_clk     (gclk),
    .wr_en      (wr_en_q & adv),
    .wr_addr    (wr_addr_q),
    .wr_data    (wr_data_q),
    .rd_clk     (gclk),
    .rd_en      (rd_en_q & adv),
    .rd_addr    (rd_addr_q),
    .rd_data    (work_rd_data),
    .scan_en    (scan_en),
    .bist_clk   (bist_clk),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data)
  );

  assign work_data = work_rd_data;

  // ===========================================================================
  // Read data capture (step 2) and operand select (step 3)
  // ===========================================================================

  // The side of the word at pipeline step d follows from the parity of
  // step_q - d, since a stage's steps never wrap while words are in flight.
  reg  [31:0] work_data_q;
  reg  [27:0] osb_sample_q;
  reg  [6:0]  twiddle_index_q;
  reg  [31:0] a_word_q;

  wire [6:0]  twiddle_butterfly = step_q[7:1] - 7'd1;
  wire        second_at2        = valid_q[2] & step_q[0];
  wire        first_at3         = valid_q[3] & step_q[0];
  wire        second_at3        = valid_q[3] & ~step_q[0];

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      work_data_q     <= 32'd0;
      osb_sample_q    <= 28'd0;
      twiddle_index_q <= 7'd0;
    end else if (adv) begin
      if (valid_q[2] & (source2_q[3:2] == SOURCE_WORK)) begin
        work_data_q <= work_rd_data;
      end
      if (valid_q[2] & (source2_q[3:2] == SOURCE_OSB)) begin
        osb_sample_q <= {osb_rd_data[29:16], osb_rd_data[13:0]};
      end
      // twiddle n = i 2^(s-1) of the butterfly at step 2
      if (second_at2) begin
        twiddle_index_q <= twiddle_butterfly << stage_q;
      end
    end
  end

  // Stage 1 takes the samples times 4. Bits 31:30 and 15:14 of a buffer
  // word only repeat the sign of its 12-bit sample and are not used.
  // verilator lint_off UNUSEDSIGNAL
  wire [31:0] early_word   = early_words[{source3_q[1:0], 5'd0} +: 32];
  // verilator lint_on UNUSEDSIGNAL
  wire [27:0] early_sample = {early_word[29:16], early_word[13:0]};
  reg  [31:0] operand;

  always @(*) begin
    case (source3_q[3:2])
      SOURCE_WORK:  operand = work_data_q;
      SOURCE_OSB:   operand = {osb_sample_q[27:14], 2'b00, osb_sample_q[13:0], 2'b00};
      SOURCE_EARLY: operand = {early_sample[27:14], 2'b00, early_sample[13:0], 2'b00};
      default:      operand = 32'd0;
    endcase
  end

  // ===========================================================================
  // Butterfly sum and difference (step 3 of the second word)
  // ===========================================================================

  wire [16:0] a_re = {a_word_q[31], a_word_q[31:16]};
  wire [16:0] a_im = {a_word_q[15], a_word_q[15:0]};
  wire [16:0] b_re = {operand[31], operand[31:16]};
  wire [16:0] b_im = {operand[15], operand[15:0]};

  wire [16:0] sum_re = a_re + b_re;
  wire [16:0] sum_im = a_im + b_im;
  wire [16:0] dif_re = a_re - b_re;
  wire [16:0] dif_im = a_im - b_im;

  wire [15:0] rom_cos;
  wire [15:0] rom_sin;

  fde_twiddle_rom u_twiddle (
    .index     (twiddle_index_q),
    .cos_value (rom_cos),
    .sin_value (rom_sin)
  );

  reg  [16:0] sum_re_q;
  reg  [16:0] sum_im_q;
  reg  [16:0] operand0_q;
  reg  [16:0] operand1_q;
  reg  [15:0] cos_q;
  reg  [15:0] sin_q;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      a_word_q   <= 32'd0;
      sum_re_q   <= 17'd0;
      sum_im_q   <= 17'd0;
      operand0_q <= 17'd0;
      operand1_q <= 17'd0;
      cos_q      <= 16'd0;
      sin_q      <= 16'd0;
    end else if (adv) begin
      if (first_at3) begin
        a_word_q <= operand;
      end

      // real part of the rotation first, then the operands swap
      if (second_at3) begin
        sum_re_q   <= sum_re;
        sum_im_q   <= sum_im;
        operand0_q <= dif_re;
        operand1_q <= dif_im;
        cos_q      <= rom_cos;
        sin_q      <= rom_sin;
      end else if (valid_q[4] & step_q[0]) begin
        operand0_q <= operand1_q;
        operand1_q <= operand0_q;
      end
    end
  end

  // ===========================================================================
  // Twiddle multiply (steps 4 and 5 of the second word)
  // ===========================================================================

  // Only bits 31:14 of the rotation are kept, so the products are kept
  // modulo 2^32.
  reg  [31:0] product0_q;
  reg  [31:0] product1_q;

  wire        multiply = (valid_q[4] & step_q[0]) | (valid_q[5] & ~step_q[0]);

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      product0_q <= 32'd0;
      product1_q <= 32'd0;
    end else if (adv & multiply) begin
      product0_q <= $signed(operand0_q) * $signed(cos_q);
      product1_q <= $signed(operand1_q) * $signed(sin_q);
    end
  end

  // ===========================================================================
  // Rotation sum, rounding and stage shift (step 6)
  // ===========================================================================

  // real part product0 + product1, imaginary part product0 - product1
  wire        first_at6  = valid_q[6] & ~step_q[0];
  wire        second_at6 = valid_q[6] & step_q[0];

  wire [31:0] rotation_round = 32'd8192 << shift_q;
  // bits 13:0 only carry into the kept bits
  // verilator lint_off UNUSEDSIGNAL
  wire [31:0] rotation = product0_q
                       + (step_q[0] ? 32'd0 - product1_q : product1_q)
                       + rotation_round;
  // verilator lint_on UNUSEDSIGNAL

  wire [17:0] sum_re_rounded = {sum_re_q[16], sum_re_q} + {16'd0, shift_q};
  wire [17:0] sum_im_rounded = {sum_im_q[16], sum_im_q} + {16'd0, shift_q};

  reg  [15:0] rotation_shifted;
  reg  [15:0] upper_re;
  reg  [15:0] upper_im;

  always @(*) begin
    case (shift_q)
      2'd0: begin
        rotation_shifted = rotation[29:14];
        upper_re         = sum_re_rounded[15:0];
        upper_im         = sum_im_rounded[15:0];
      end
      2'd1: begin
        rotation_shifted = rotation[30:15];
        upper_re         = sum_re_rounded[16:1];
        upper_im         = sum_im_rounded[16:1];
      end
      default: begin
        rotation_shifted = rotation[31:16];
        upper_re         = sum_re_rounded[17:2];
        upper_im         = sum_im_rounded[17:2];
      end
    endcase
  end

  reg  [15:0] rotation_re_q;
  reg         result_valid_q;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_re_q  <= 16'd0;
      wr_data_q      <= 32'd0;
      wr_addr_q      <= 8'd0;
      wr_en_q        <= 1'b0;
      result_valid_q <= 1'b0;
    end else if (adv) begin
      if (first_at6) begin
        rotation_re_q <= rotation_shifted;
        wr_data_q     <= {upper_re, upper_im};
      end
      if (second_at6) begin
        wr_data_q <= {rotation_re_q, rotation_shifted};
      end
      wr_addr_q      <= butterfly_addr(stage_q, step_q[7:0] - 8'd6);
      wr_en_q        <= valid_q[6] & (stage_q != STAGE_LAST);
      result_valid_q <= valid_q[6];
    end
  end

  // ===========================================================================
  // Stage peak (step 7)
  // ===========================================================================

  // magnitude of a component at least 2^13, at least 2^14
  function at_least_13;
    input [15:0] value;
    begin
      if (value[15]) begin
        at_least_13 = ~(&value[14:13]) | (value[12:0] == 13'd0);
      end else begin
        at_least_13 = |value[14:13];
      end
    end
  endfunction

  function at_least_14;
    input [15:0] value;
    begin
      if (value[15]) begin
        at_least_14 = ~value[14] | (value[13:0] == 14'd0);
      end else begin
        at_least_14 = value[14];
      end
    end
  endfunction

  wire track_peak = result_valid_q & (stage_q != STAGE_LAST);

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      peak13_q <= 1'b0;
      peak14_q <= 1'b0;
    end else if (adv) begin
      if (stage_end) begin
        peak13_q <= 1'b0;
        peak14_q <= 1'b0;
      end else if (track_peak) begin
        peak13_q <= peak13_q | at_least_13(wr_data_q[31:16]) | at_least_13(wr_data_q[15:0]);
        peak14_q <= peak14_q | at_least_14(wr_data_q[31:16]) | at_least_14(wr_data_q[15:0]);
      end
    end
  end

  // ===========================================================================
  // Stage 8 output shift (steps 7 and 8) and bin write (step 9)
  // ===========================================================================

  // shift right by out_exp - exponent, or left where the exponent is larger
  reg         out_right_q;
  reg  [3:0]  out_amount_q;
  reg         shift_valid_q;
  reg  [17:0] shifted_re_q;
  reg  [17:0] shifted_im_q;
  reg         bin_wr_q;
  reg  [7:0]  bin_addr_q;
  reg  [31:0] bin_data_q;
  reg         bin_sat_q;

  wire [4:0]  out_difference = {1'b0, out_exp} - {1'b0, exponent_q};
  wire [3:0]  out_negated    = exponent_q - out_exp;
  wire        out_right      = ~out_difference[4] & (out_difference != 5'd0);
  wire        bin_valid      = result_valid_q & (stage_q == STAGE_LAST);

  wire [16:0] rounded_re = round_output(shifted_re_q, out_right_q);
  wire [16:0] rounded_im = round_output(shifted_im_q, out_right_q);

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_right_q   <= 1'b0;
      out_amount_q  <= 4'd0;
      shift_valid_q <= 1'b0;
      shifted_re_q  <= 18'd0;
      shifted_im_q  <= 18'd0;
      bin_wr_q      <= 1'b0;
      bin_addr_q    <= 8'd0;
      bin_data_q    <= 32'd0;
      bin_sat_q     <= 1'b0;
    end else if (adv) begin
      if (running) begin
        out_right_q  <= out_right;
        out_amount_q <= out_right ? out_difference[3:0] - 4'd1 : out_negated;
      end

      shift_valid_q <= bin_valid;
      if (bin_valid) begin
        shifted_re_q <= shift_output(wr_data_q[31:16], out_right_q, out_amount_q);
        shifted_im_q <= shift_output(wr_data_q[15:0], out_right_q, out_amount_q);
      end

      bin_wr_q <= shift_valid_q;
      if (shift_valid_q) begin
        bin_addr_q <= bit_reverse(step_q[7:0] - 8'd8);
        bin_data_q <= {rounded_re[15:0], rounded_im[15:0]};
        bin_sat_q  <= rounded_re[16] | rounded_im[16];
      end
    end
  end

  assign bin_wr_en   = bin_wr_q & adv;
  assign bin_wr_addr = bin_addr_q;
  assign bin_wr_data = bin_data_q;
  assign sat_pulse   = bin_wr_q & bin_sat_q & adv;
  assign blk_exp     = blk_exp_q;

endmodule
