// ===========================================================================
// fde_binmac.v  Per-bin correlation, estimate, residual and product
// ===========================================================================

module fde_binmac (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         adv,

  // pass timing and operands
  input         mac_pass,
  input         mac_issue,
  input  [7:0]  mac_bin,
  input  [63:0] mem_rd_data,
  input  [31:0] pilot,
  input  [31:0] weight,
  input  [2:0]  mu,
  input  [3:0]  w_exp,

  // estimate write
  output        mac_wr,
  output [7:0]  mac_wr_bin,
  output [31:0] mac_wr_data,

  // outputs to the top
  output [31:0] res_word,
  output [31:0] prod_word,
  output        prod_valid
);

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  // The gate stays open in reset, so that the gated registers are clocked
  // while their reset is low.
  reg  gate_en_q;
  wire gclk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_en_q <= 1'b1;
    end else begin
      gate_en_q <= mac_pass;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en_q),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // ===========================================================================
  // Step pipeline
  // ===========================================================================

  // step[j] is set in advance cycle c + j of a bin read in cycle c. Bins
  // follow every 8 cycles, so each register below is loaded once per bin.
  //   1  X, H from the bin memory
  //   2  X conj(P) products
  //   3  C
  //   4  H'
  //   5  H' P products
  //   6  H' P rounded; conj(W) X products
  //   7  E and Z to the outputs
  //   12 H' write
  reg [12:1] step;
  reg [7:0]  read_bin;
  reg [7:0]  write_bin;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      step      <= 12'd0;
      read_bin  <= 8'd0;
      write_bin <= 8'd0;
    end else if (adv) begin
      step <= {step[11:1], mac_issue};
      if (mac_issue) begin
        read_bin <= mac_bin;
      end
      if (step[4]) begin
        write_bin <= read_bin;
      end
    end
  end

  // ===========================================================================
  // Operands from the bin memory
  // ===========================================================================

  reg  [15:0] x_re;
  reg  [15:0] x_im;
  reg  [15:0] h_re;
  reg  [15:0] h_im;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      x_re <= 16'd0;
      x_im <= 16'd0;
      h_re <= 16'd0;
      h_im <= 16'd0;
    end else if (adv & step[1]) begin
      x_re <= mem_rd_data[31:16];
      x_im <= mem_rd_data[15:0];
      h_re <= mem_rd_data[63:48];
      h_im <= mem_rd_data[47:32];
    end
  end

  // ===========================================================================
  // Shared complex multiplier
  // ===========================================================================

  // a times b as four real products: X P in step 2, H' P in step 5,
  // X W in step 6. The operands are registered a step ahead, so that the
  // multipliers start from flops.
  reg  [15:0] hn_re;
  reg  [15:0] hn_im;
  wire [15:0] update_re;
  wire [15:0] update_im;

  reg  [15:0] a_re;
  reg  [15:0] a_im;
  reg  [15:0] b_re;
  reg  [15:0] b_im;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      a_re <= 16'd0;
      a_im <= 16'd0;
      b_re <= 16'd0;
      b_im <= 16'd0;
    end else if (adv) begin
      if (step[1]) begin
        a_re <= mem_rd_data[31:16];
        a_im <= mem_rd_data[15:0];
      end else if (step[4]) begin
        a_re <= update_re;
        a_im <= update_im;
      end else if (step[5]) begin
        a_re <= x_re;
        a_im <= x_im;
      end

      if (step[1] | step[4]) begin
        b_re <= pilot[31:16];
        b_im <= pilot[15:0];
      end else if (step[5]) begin
        b_re <= weight[31:16];
        b_im <= weight[15:0];
      end
    end
  end

  wire        multiply = step[2] | step[5] | step[6];

  reg  [31:0] product_rr;
  reg  [31:0] product_ii;
  reg  [31:0] product_ir;
  reg  [31:0] product_ri;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      product_rr <= 32'd0;
      product_ii <= 32'd0;
      product_ir <= 32'd0;
      product_ri <= 32'd0;
    end else if (adv & multiply) begin
      product_rr <= $signed(a_re) * $signed(b_re);
      product_ii <= $signed(a_im) * $signed(b_im);
      product_ir <= $signed(a_im) * $signed(b_re);
      product_ri <= $signed(a_re) * $signed(b_im);
    end
  end

  // ===========================================================================
  // Sum and difference of products
  // ===========================================================================

  // One adder pair serves C in step 3, H' P in step 6 and Z in step 7:
  // re = rr + ii, im = ir - ri for X conj(P) and conj(W) X, and
  // re = rr - ii, im = ir + ri for H' P, each with the rounding constant of
  // the shift that follows.
  wire [32:0] rr_wide = {product_rr[31], product_rr};
  wire [32:0] ii_wide = {product_ii[31], product_ii};
  wire [32:0] ir_wide = {product_ir[31], product_ir};
  wire [32:0] ri_wide = {product_ri[31], product_ri};

  wire [32:0] z_round   = (w_exp == 4'd0) ? 33'd0 : (33'd1 << (w_exp - 4'd1));
  wire [32:0] sum_round = (step[3] | step[6]) ? 33'd16384 : z_round;
  wire        ii_minus  = step[6];
  wire        ri_minus  = ~step[6];

  wire [32:0] sum_re = rr_wide + (ii_wide ^ {33{ii_minus}}) + {32'd0, ii_minus} + sum_round;
  wire [32:0] sum_im = ir_wide + (ri_wide ^ {33{ri_minus}}) + {32'd0, ri_minus} + sum_round;

  // ===========================================================================
  // Correlation and estimate update (steps 3 and 4)
  // ===========================================================================

  function [15:0] sat16_from18;
    input [17:0] value;
    begin
      if ((value[17:15] == 3'b000) | (value[17:15] == 3'b111)) begin
        sat16_from18 = value[15:0];
      end else if (value[17]) begin
        sat16_from18 = 16'h8000;
      end else begin
        sat16_from18 = 16'h7fff;
      end
    end
  endfunction

  reg  [15:0] c_re;
  reg  [15:0] c_im;

  // H + ((C - H) >> mu), rounded. The sum lies between H and C, so 16 bits
  // of the shifted difference suffice.
  function [15:0] shift_low16;
    input [17:0] value;
    input [2:0]  amount;
    begin
      case (amount)
        3'd0:    shift_low16 = value[15:0];
        3'd1:    shift_low16 = value[16:1];
        3'd2:    shift_low16 = value[17:2];
        3'd3:    shift_low16 = {{1{value[17]}}, value[17:3]};
        3'd4:    shift_low16 = {{2{value[17]}}, value[17:4]};
        3'd5:    shift_low16 = {{3{value[17]}}, value[17:5]};
        3'd6:    shift_low16 = {{4{value[17]}}, value[17:6]};
        default: shift_low16 = {{5{value[17]}}, value[17:7]};
      endcase
    end
  endfunction

  wire [17:0] update_round = (mu == 3'd0) ? 18'd0 : (18'd1 << (mu - 3'd1));
  wire [17:0] delta_re     = {{2{c_re[15]}}, c_re} - {{2{h_re[15]}}, h_re} + update_round;
  wire [17:0] delta_im     = {{2{c_im[15]}}, c_im} - {{2{h_im[15]}}, h_im} + update_round;

  assign update_re = h_re + shift_low16(delta_re, mu);
  assign update_im = h_im + shift_low16(delta_im, mu);

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      c_re  <= 16'd0;
      c_im  <= 16'd0;
      hn_re <= 16'd0;
      hn_im <= 16'd0;
    end else if (adv) begin
      if (step[3]) begin
        c_re <= sat16_from18(sum_re[32:15]);
        c_im <= sat16_from18(sum_im[32:15]);
      end
      if (step[4]) begin
        hn_re <= update_re;
        hn_im <= update_im;
      end
    end
  end

  // ===========================================================================
  // Product shift (step 7)
  // ===========================================================================

  // sat16(sum >> w_exp); the rounding constant is already in the sum
  function [15:0] sat16_shifted;
    input [32:0] value;
    input [3:0]  amount;
    reg   [32:0] shifted;
    begin
      shifted = $signed(value) >>> amount;
      if ((&shifted[32:15]) | ~(|shifted[32:15])) begin
        sat16_shifted = shifted[15:0];
      end else if (shifted[32]) begin
        sat16_shifted = 16'h8000;
      end else begin
        sat16_shifted = 16'h7fff;
      end
    end
  endfunction

  // ===========================================================================
  // Residual (steps 6 and 7)
  // ===========================================================================

  reg  [17:0] hp_re;
  reg  [17:0] hp_im;

  wire [18:0] residual_re = {{3{x_re[15]}}, x_re} - {hp_re[17], hp_re};
  wire [18:0] residual_im = {{3{x_im[15]}}, x_im} - {hp_im[17], hp_im};

  function [15:0] sat16_from19;
    input [18:0] value;
    begin
      if ((value[18:15] == 4'b0000) | (value[18:15] == 4'b1111)) begin
        sat16_from19 = value[15:0];
      end else if (value[18]) begin
        sat16_from19 = 16'h8000;
      end else begin
        sat16_from19 = 16'h7fff;
      end
    end
  endfunction

  reg  [31:0] res_word_q;
  reg  [31:0] prod_word_q;
  reg         prod_valid_q;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      hp_re       <= 18'd0;
      hp_im       <= 18'd0;
      res_word_q  <= 32'd0;
      prod_word_q <= 32'd0;
    end else if (adv) begin
      if (step[6]) begin
        hp_re <= sum_re[32:15];
        hp_im <= sum_im[32:15];
      end
      if (step[7]) begin
        res_word_q  <= {sat16_from19(residual_re), sat16_from19(residual_im)};
        prod_word_q <= {sat16_shifted(sum_re, w_exp), sat16_shifted(sum_im, w_exp)};
      end
    end
  end

  // The product path runs on valid bits: the pulse ends after one clock
  // even while the advance enable is low.
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid_q <= 1'b0;
    end else begin
      prod_valid_q <= adv & step[7];
    end
  end

  assign res_word   = res_word_q;
  assign prod_word  = prod_word_q;
  assign prod_valid = prod_valid_q;

  // ===========================================================================
  // Estimate write (step 12)
  // ===========================================================================

  assign mac_wr      = step[12];
  assign mac_wr_bin  = write_bin;
  assign mac_wr_data = {hn_re, hn_im};

endmodule
