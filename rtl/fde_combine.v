// ===========================================================================
// fde_combine.v  Four-way sum of the branch products
// ===========================================================================

module fde_combine (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          window,

  // branch product registers
  input  [3:0]   prod_valid,
  input  [127:0] prod_word,

  // to the output queue
  output         sum_valid,
  output [35:0]  sum_data,
  output [7:0]   sum_bin
);

  // ===========================================================================
  // Coarse clock gate
  // ===========================================================================

  reg   capture_valid_q;
  reg   sum_valid_q;
  reg   gate_en_q;
  wire  gclk;

  // The gate is open during reset, so every register behind it also
  // takes its reset value at a clock edge.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_en_q <= 1'b1;
    end else begin
      gate_en_q <= window || capture_valid_q || sum_valid_q;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en_q),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // ===========================================================================
  // Capture, one register per branch bus
  // ===========================================================================

  reg  [127:0] capture_q;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= &prod_valid;
    end
  end

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= 128'd0;
    end else if (&prod_valid) begin
      capture_q <= prod_word;
    end
  end

  // All four branches run the same schedule
  always @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      assert ((prod_valid == 4'h0) || (prod_valid == 4'hF));
    end
  end

  // ===========================================================================
  // Four-way complex sum, 18-bit I and Q
  // ===========================================================================

  wire [17:0] real0;
  wire [17:0] real1;
  wire [17:0] real2;
  wire [17:0] real3;
  wire [17:0] imag0;
  wire [17:0] imag1;
  wire [17:0] imag2;
  wire [17:0] imag3;

  assign real0 = {{2{capture_q[31]}}, capture_q[31:16]};
  assign imag0 = {{2{capture_q[15]}}, capture_q[15:0]};
  assign real1 = {{2{capture_q[63]}}, capture_q[63:48]};
  assign imag1 = {{2{capture_q[47]}}, capture_q[47:32]};
  assign real2 = {{2{capture_q[95]}}, capture_q[95:80]};
  assign imag2 = {{2{capture_q[79]}}, capture_q[79:64]};
  assign real3 = {{2{capture_q[127]}}, capture_q[127:112]};
  assign imag3 = {{2{capture_q[111]}}, capture_q[111:96]};

  reg  [17:0] sum_real_q;
  reg  [17:0] sum_imag_q;
  reg  [7:0]  sum_bin_q;
  reg  [7:0]  next_bin_q;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= capture_valid_q;
    end
  end

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_real_q <= 18'd0;
      sum_imag_q <= 18'd0;
    end else if (capture_valid_q) begin
      sum_real_q <= (real0 + real1) + (real2 + real3);
      sum_imag_q <= (imag0 + imag1) + (imag2 + imag3);
    end
  end

  // Every block delivers its 256 bins in order, so a running count names them
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_bin_q  <= 8'd0;
      next_bin_q <= 8'd0;
    end else if (capture_valid_q) begin
      sum_bin_q  <= next_bin_q;
      next_bin_q <= next_bin_q + 8'd1;
    end
  end

  assign sum_valid = sum_valid_q;
  assign sum_data  = {sum_real_q, sum_imag_q};
  assign sum_bin   = sum_bin_q;

endmodule
