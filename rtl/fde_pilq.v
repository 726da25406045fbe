// ===========================================================================
// fde_pilq.v  Pilot spectrum input queue, eight words
// ===========================================================================

module fde_pilq (
  input         clk,
  input         rst_n,
  input         scan_en,

  // east edge
  input         pil_valid,
  input  [31:0] pil_data,
  output        pil_ready,

  // sequencer
  input         accept,
  input         flush,
  input         pop,
  output [31:0] head,
  output [3:0]  count,
  output        in_valid
);

  localparam [3:0] DEPTH = 4'd8;

  // ===========================================================================
  // Coarse clock gate
  // ===========================================================================

  reg        gate_en_q;
  reg        ready_q;
  reg        in_valid_q;
  reg  [3:0] count_q;
  wire       gclk;

  // The gate is open during reset, so every register behind it also
  // takes its reset value at a clock edge.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_en_q <= 1'b1;
    end else begin
      gate_en_q <= accept || ready_q || in_valid_q || (count_q != 4'd0);
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en_q),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // ===========================================================================
  // Port registers
  // ===========================================================================

  reg  [31:0] in_data_q;
  wire        transfer;
  wire [4:0]  committed;

  assign transfer  = pil_valid && ready_q;

  // A transfer in this cycle and one in the next both need a free entry
  assign committed = {1'b0, count_q} + {4'd0, in_valid_q} + {4'd0, ready_q};

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept && !flush && (committed < {1'b0, DEPTH});
    end
  end

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= transfer && !flush;
    end
  end

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_data_q <= 32'd0;
    end else if (transfer) begin
      in_data_q <= pil_data;
    end
  end

  // ===========================================================================
  // Queue
  // ===========================================================================

  reg  [31:0] entry_q [0:7];
  reg  [2:0]  write_ptr_q;
  reg  [2:0]  read_ptr_q;
  wire        push;

  assign push = in_valid_q && !flush;

  integer i;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (i = 0; i < 8; i = i + 1) begin
        entry_q[i] <= 32'd0;
      end
    end else if (push) begin
      entry_q[write_ptr_q] <= in_data_q;
    end
  end

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= 3'd0;
      read_ptr_q  <= 3'd0;
      count_q     <= 4'd0;
    end else if (flush) begin
      write_ptr_q <= 3'd0;
      read_ptr_q  <= 3'd0;
      count_q     <= 4'd0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 3'd1;
      end
      if (pop) begin
        read_ptr_q  <= read_ptr_q + 3'd1;
      end
      count_q <= count_q + {3'd0, push} - {3'd0, pop};
    end
  end

  // Pops only from a non-empty queue, pushes only into a free entry
  always @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      if (pop) begin
        assert (count_q != 4'd0);
      end
      if (push) begin
        assert ((count_q != DEPTH) || pop);
      end
    end
  end

  assign pil_ready = ready_q;
  assign head      = entry_q[read_ptr_q];
  assign count     = count_q;
  assign in_valid  = in_valid_q;

endmodule
