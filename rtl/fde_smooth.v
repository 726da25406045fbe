// ===========================================================================
// fde_smooth.v  Three-bin covariance sum with diagonal loading
// ===========================================================================

module fde_smooth (
  input          clk,
  input          rst_n,
  input          capture,
  input          add_first,
  input  [15:0]  dload,
  input  [255:0] cov_rd_data,
  input  [303:0] sum,
  output [303:0] sum_next,
  output [4:0]   scale
);

  // ===========================================================================
  // Read capture
  // ===========================================================================

  // The memory output arrives late in the cycle, so it goes straight into
  // a register and is added one cycle later.
  reg  [255:0] raw_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_q <= 256'd0;
    end else if (capture) begin
      raw_q <= cov_rd_data;
    end
  end

  // ===========================================================================
  // Running sum, 19 bits per term, held by the lane
  // ===========================================================================

  genvar term;
  generate
    for (term = 0; term < 16; term = term + 1) begin : g_term
      wire [18:0] addend;
      wire [18:0] base;

      assign addend = {{3{raw_q[16*term+15]}}, raw_q[16*term +: 16]};

      // Diagonal loading enters with the first of the three bins
      if (term < 4) begin : g_diagonal
        assign base = add_first ? {3'd0, dload} : sum[19*term +: 19];
      end else begin : g_offdiagonal
        assign base = add_first ? 19'd0 : sum[19*term +: 19];
      end

      assign sum_next[19*term +: 19] = base + addend;
    end
  endgenerate

  // ===========================================================================
  // Normalization shift plus one, from the largest diagonal
  // ===========================================================================

  // The diagonal sums are never negative, so the bit length of their OR is
  // that of the largest. scale = g + 1, where g = 17 - length places the
  // largest diagonal in [2^16, 2^17), and g = 16 for a zero diagonal.
  wire [17:0] diagonal_or;
  reg  [4:0]  length;
  integer     position;

  assign diagonal_or = sum[17:0] | sum[36:19] | sum[55:38] | sum[74:57];

  always @(*) begin
    length = 5'd0;
    for (position = 0; position < 18; position = position + 1) begin
      if (diagonal_or[position]) begin
        length = position[4:0] + 5'd1;
      end
    end
  end

  assign scale = (length == 5'd0) ? 5'd17 : 5'd18 - length;

endmodule
