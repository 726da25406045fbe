// ===========================================================================
// fde_recip.v  Pivot reciprocal, floor clamp and restoring divider
// ===========================================================================

module fde_recip (
  input             clk,
  input             rst_n,
  input             adv,
  input             start,
  input      [1:0]  index,
  input      [19:0] pivot,
  input      [15:0] pfloor,
  output     [63:0] mantissa,
  output     [19:0] exponent
);

  // ===========================================================================
  // Pivot capture
  // ===========================================================================

  reg  [19:0] pivot_q;
  reg  [1:0]  index_q;
  reg         prepare_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_q   <= 20'd0;
      index_q   <= 2'd0;
      prepare_q <= 1'b0;
    end else if (adv) begin
      prepare_q <= start;
      if (start) begin
        pivot_q <= pivot;
        index_q <= index;
      end
    end
  end

  // ===========================================================================
  // Floor clamp and normalization to [2^15, 2^16)
  // ===========================================================================

  // A floor of 0 acts as 1
  wire [19:0] floor_value;
  wire        below_floor;
  wire [19:0] value;

  assign floor_value = (pfloor == 16'd0) ? 20'd1 : {4'd0, pfloor};
  assign below_floor = $signed(pivot_q) < $signed(floor_value);
  assign value       = below_floor ? floor_value : pivot_q;

  // Bit length, 1 to 19
  reg  [4:0] length;
  integer    bit_index;

  always @(*) begin
    length = 5'd1;
    for (bit_index = 0; bit_index < 19; bit_index = bit_index + 1) begin
      if (value[bit_index]) begin
        length = bit_index[4:0] + 5'd1;
      end
    end
  end

  wire [4:0]  exponent_next;
  wire [34:0] value_wide;
  wire [34:0] value_left;
  wire [15:0] normalized;

  assign exponent_next = length - 5'd16;
  assign value_wide    = {value, 15'd0};
  assign value_left    = value_wide << (5'd19 - length);
  assign normalized    = value_left[33:18];

  // Bits below the mantissa are dropped; the top bit is always clear
  wire        unused_normalize;

  assign unused_normalize = |{value_left[34], value_left[17:0]};

  // ===========================================================================
  // Restoring division of 2^31, two quotient bits per cycle
  // ===========================================================================

  // The remainder starts at 2^16 with the 2^16 quotient bit dropped. For
  // m = 2^15 every step then subtracts and the quotient is all ones, which
  // is exactly the clamp to 65535.
  reg  [15:0] divisor_q;
  reg  [4:0]  exponent_q;
  reg  [16:0] remainder_q;
  reg  [13:0] quotient_q;
  reg  [2:0]  step_q;
  reg         busy_q;

  wire [17:0] first_diff;
  wire [16:0] first_rem;
  wire [17:0] second_diff;
  wire [16:0] second_rem;
  wire        first_bit;
  wire        second_bit;

  assign first_diff  = {1'b0, remainder_q} - {2'b00, divisor_q};
  assign first_bit   = !first_diff[17];
  assign first_rem   = first_bit ? {first_diff[15:0], 1'b0} : {remainder_q[15:0], 1'b0};
  assign second_diff = {1'b0, first_rem} - {2'b00, divisor_q};
  assign second_bit  = !second_diff[17];
  assign second_rem  = second_bit ? {second_diff[15:0], 1'b0} : {first_rem[15:0], 1'b0};

  // A difference kept is below the divisor, so its bit 16 is clear
  wire        unused_difference;

  assign unused_difference = first_diff[16] | second_diff[16];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_q   <= 16'h8000;
      exponent_q  <= 5'd0;
      remainder_q <= 17'd0;
      quotient_q  <= 14'd0;
      step_q      <= 3'd0;
      busy_q      <= 1'b0;
    end else if (adv) begin
      if (prepare_q) begin
        divisor_q   <= normalized;
        exponent_q  <= exponent_next;
        remainder_q <= 17'h10000;
        quotient_q  <= 14'd0;
        step_q      <= 3'd0;
        busy_q      <= 1'b1;
      end else if (busy_q) begin
        remainder_q <= second_rem;
        quotient_q  <= {quotient_q[11:0], first_bit, second_bit};
        step_q      <= step_q + 3'd1;
        busy_q      <= (step_q != 3'd7);
      end
    end
  end

  // ===========================================================================
  // Result registers, one per pivot
  // ===========================================================================

  wire        finish;
  wire [15:0] quotient_next;

  assign finish        = busy_q && (step_q == 3'd7);
  assign quotient_next = {quotient_q, first_bit, second_bit};

  reg  [15:0] mantissa_q [0:3];
  reg  [4:0]  exponent_store_q [0:3];

  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_result
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          mantissa_q[entry]       <= 16'd0;
          exponent_store_q[entry] <= 5'd0;
        end else if (adv && finish && (index_q == entry)) begin
          mantissa_q[entry]       <= quotient_next;
          exponent_store_q[entry] <= exponent_q;
        end
      end

      assign mantissa[16*entry+15:16*entry] = mantissa_q[entry];
      assign exponent[5*entry+4:5*entry]    = exponent_store_q[entry];
    end
  endgenerate

endmodule
