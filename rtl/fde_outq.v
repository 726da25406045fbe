// ===========================================================================
// fde_outq.v  Combined spectrum output queue and port register
// ===========================================================================

module fde_outq (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         window,

  // from the combiner
  input         in_valid,
  input  [35:0] in_data,
  input  [7:0]  in_bin,

  // east edge
  output        out_valid,
  output [35:0] out_data,
  output [7:0]  out_bin,
  input         out_ready,

  // entries held, output register included
  output [2:0]  count
);

  // ===========================================================================
  // Coarse clock gate
  // ===========================================================================

  reg        out_valid_q;
  reg  [2:0] stored_q;
  reg        gate_en_q;
  wire       gclk;

  // The gate is open during reset, so every register behind it also
  // takes its reset value at a clock edge.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_en_q <= 1'b1;
    end else begin
      gate_en_q <= window || in_valid || out_valid_q || (stored_q != 3'd0);
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en_q),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // ===========================================================================
  // Four entries behind the output register
  // ===========================================================================

  reg  [43:0] entry_q [0:3];
  reg  [1:0]  write_ptr_q;
  reg  [1:0]  read_ptr_q;
  reg  [43:0] out_word_q;

  wire        out_free;
  wire        from_store;
  wire        bypass;
  wire        push;
  wire        pop;

  // The output register takes the oldest stored bin, or the new bin
  // directly when nothing is stored.
  assign out_free   = !out_valid_q || out_ready;
  assign from_store = out_free && (stored_q != 3'd0);
  assign bypass     = out_free && (stored_q == 3'd0) && in_valid;
  assign push       = in_valid && !bypass;
  assign pop        = from_store;

  integer i;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (i = 0; i < 4; i = i + 1) begin
        entry_q[i] <= 44'd0;
      end
    end else if (push) begin
      entry_q[write_ptr_q] <= {in_bin, in_data};
    end
  end

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= 2'd0;
      read_ptr_q  <= 2'd0;
      stored_q    <= 3'd0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 2'd1;
      end
      if (pop) begin
        read_ptr_q  <= read_ptr_q + 2'd1;
      end
      stored_q <= stored_q + {2'd0, push} - {2'd0, pop};
    end
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_word_q  <= 44'd0;
    end else if (from_store) begin
      out_valid_q <= 1'b1;
      out_word_q  <= entry_q[read_ptr_q];
    end else if (bypass) begin
      out_valid_q <= 1'b1;
      out_word_q  <= {in_bin, in_data};
    end else if (out_free) begin
      out_valid_q <= 1'b0;
    end
  end

  // The sequencer's room check keeps a push off a full store
  always @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      if (push) begin
        assert ((stored_q != 3'd4) || pop);
      end
    end
  end

  assign out_valid = out_valid_q;
  assign out_data  = out_word_q[35:0];
  assign out_bin   = out_word_q[43:36];
  assign count     = stored_q + {2'd0, out_valid_q};

endmodule
