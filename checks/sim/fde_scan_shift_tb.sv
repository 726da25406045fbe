// ===========================================================================
// fde_scan_shift_tb.sv  Scan shift through every chain of the die
// ===========================================================================

`timescale 1ns / 1ps

module fde_scan_shift_tb;

  localparam int  CHAINS       = 38;
  localparam int  MAX_CYCLES   = 16384;
  localparam real SHIFT_PERIOD = 40.0;

  // ---------------------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------------------

  logic        clk      = 1'b0;
  logic        rst_n    = 1'b1;
  logic [37:0] scan_in  = 38'd0;
  wire  [37:0] scan_out;

  wire         pil_ready;
  wire         out_valid;
  wire  [35:0] out_data;
  wire  [7:0]  out_bin;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  // Every clock shifts at 25 MHz on the same edges, the resets are held
  // inactive and every functional input is held low.
  fde_top dut (
    .clk_core    (clk),
    .clk_radio   (clk),
    .clk_reg     (clk),
    .rst_core_n  (rst_n),
    .rst_radio_n (rst_n),
    .rst_reg_n   (rst_n),
    .smp0_valid  (1'b0),
    .smp0_data   (24'd0),
    .smp1_valid  (1'b0),
    .smp1_data   (24'd0),
    .smp2_valid  (1'b0),
    .smp2_data   (24'd0),
    .smp3_valid  (1'b0),
    .smp3_data   (24'd0),
    .pil_valid   (1'b0),
    .pil_data    (32'd0),
    .pil_ready   (pil_ready),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_bin     (out_bin),
    .out_ready   (1'b1),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (8'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    forever #(SHIFT_PERIOD / 2.0) clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Expected lengths from the netlist trace
  // ---------------------------------------------------------------------------

  logic [15:0] expected [0:CHAINS-1];
  string       lengths_file;
  int          depth;

  // ---------------------------------------------------------------------------
  // Shift history
  // ---------------------------------------------------------------------------

  // sent[c][t] is scan_in[c] at rising edge t, seen[c][t] is scan_out[c]
  // after that edge
  logic        sent [CHAINS][MAX_CYCLES];
  logic        seen [CHAINS][MAX_CYCLES];
  int          cycle = 0;

  // The output is read and the next input set 10 ns after each rising edge
  task automatic shift(input logic [37:0] value);
    @(posedge clk);
    cycle++;
    #10.0;
    for (int c = 0; c < CHAINS; c++)
      seen[c][cycle] = scan_out[c];
    scan_in = value;
    for (int c = 0; c < CHAINS; c++)
      sent[c][cycle + 1] = value[c];
  endtask

  function automatic logic [37:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // ---------------------------------------------------------------------------
  // Flush, marker and pattern
  // ---------------------------------------------------------------------------

  int     flush_end;
  int     marker_at;
  int     marker_end;
  int     pattern_start;
  int     pattern_bits;
  int     pattern_end;
  int     length [CHAINS];
  int     failures = 0;

  initial begin : run
    int seed;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $error("SCAN no +lengths file given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $readmemh(lengths_file, expected);
    depth = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(expected[c])) begin
        $error("SCAN expected length of chain %0d missing in %s", c, lengths_file);
        $finish;
      end
      if (int'(expected[c]) > depth)
        depth = int'(expected[c]);
    end
    if (6 * depth + 256 > MAX_CYCLES) begin
      $error("SCAN longest chain of %0d flops exceeds the history of %0d cycles", depth, MAX_CYCLES);
      $finish;
    end

    // Edge 1 takes the value set at time zero
    for (int c = 0; c < CHAINS; c++)
      sent[c][1] = 1'b0;

    // zeros through every chain
    flush_end = depth + 64;
    while (cycle < flush_end)
      shift(38'd0);

    // a one on every chain, then zeros
    shift('1);
    marker_at = cycle + 1;
    marker_end = marker_at + 2 * depth + 64;
    while (cycle < marker_end)
      shift(38'd0);

    // random bits, twice the longest chain, then zeros to bring them out
    pattern_bits = 2 * depth + 64;
    shift(random_word());
    pattern_start = cycle + 1;
    while (cycle < pattern_start + pattern_bits - 2)
      shift(random_word());
    pattern_end = cycle + 1;
    while (cycle < pattern_end + depth + 64)
      shift(38'd0);

    judge();
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Results per chain
  // ---------------------------------------------------------------------------

  task automatic judge();
    for (int c = 0; c < CHAINS; c++) begin
      int  found;
      int  extra;
      int  unknown;
      int  wrong;
      int  first_wrong;
      int  used;
      bit  pass;

      // the flushed output must be a known zero
      unknown = 0;
      for (int t = flush_end - 8; t < marker_at; t++)
        if (seen[c][t] !== 1'b0)
          unknown++;

      // length from the marker's arrival
      found = -1;
      extra = 0;
      for (int t = marker_at; t <= marker_end; t++) begin
        if ($isunknown(seen[c][t]))
          unknown++;
        else if (seen[c][t] === 1'b1 && found < 0)
          found = t - marker_at + 1;
        else if (seen[c][t] === 1'b1)
          extra++;
      end
      length[c] = found;

      // every pattern bit out unchanged and in order
      used = (found > 0) ? found : int'(expected[c]);
      wrong = 0;
      first_wrong = -1;
      for (int t = pattern_start; t <= pattern_end; t++) begin
        logic out_bit;
        out_bit = seen[c][t + used - 1];
        if ($isunknown(out_bit))
          unknown++;
        if (out_bit !== sent[c][t]) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = t - pattern_start;
        end
      end

      pass = found == int'(expected[c]) && extra == 0 && unknown == 0 && wrong == 0;
      $display("SCAN chain %0d length %0d expected %0d pattern %0d bits wrong %0d unknown %0d result %s",
               c, found, expected[c], pattern_bits, wrong, unknown, pass ? "PASS" : "FAIL");
      if (!pass) begin
        failures++;
        if (found < 0)
          $error("SCAN chain %0d: no marker out within %0d cycles, the netlist holds %0d flops", c,
                 marker_end - marker_at + 1, expected[c]);
        else if (found != int'(expected[c]))
          $error("SCAN chain %0d: length %0d, the netlist holds %0d flops", c, found, expected[c]);
        if (extra > 0)
          $error("SCAN chain %0d: %0d more ones after the marker", c, extra);
        if (unknown > 0)
          $error("SCAN chain %0d: %0d unknown output bits", c, unknown);
        if (wrong > 0)
          $error("SCAN chain %0d: %0d of %0d pattern bits wrong, the first is bit %0d", c, wrong, pattern_bits,
                 first_wrong);
      end
    end
    $display("SCAN %0d chains, %0d shift cycles, %0d failed", CHAINS, cycle, failures);
  endtask

endmodule
