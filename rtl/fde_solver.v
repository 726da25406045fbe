// ===========================================================================
// fde_solver.v  LDL solver for the 4x4 IRC weights
// ===========================================================================

module fde_solver #(
  parameter LANES = 1
) (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          adv,
  input          blk_start,
  input  [1:0]   refresh,
  input  [15:0]  dload,
  input  [15:0]  pfloor,
  input  [3:0]   w_exp,
  output         cov_rd_en,
  output [7:0]   cov_rd_bin,
  input  [255:0] cov_rd_data,
  output         est_req,
  output [7:0]   est_bin,
  input  [127:0] est_data,
  output         w_wr_en,
  output [7:0]   w_wr_bin,
  output [127:0] w_wr_data
);

  // ===========================================================================
  // Schedule, advance cycles from the block start
  // ===========================================================================

  // Lane L starts slot j at 8 + 32 L + 68 j. Estimate reads whose slot
  // cycle falls in FFT stage 8 are made in a burst from BURST_FIRST, two
  // cycles apart, in the order of the cycles they replace.
  localparam [12:0] LANE_START   = 13'd8;
  localparam [12:0] LANE_OFFSET  = 13'd32;
  localparam [12:0] BURST_FIRST  = 13'd1856;
  localparam [11:0] BURST_READS  = (LANES == 1) ? 12'd4 : 12'd8;
  localparam [12:0] LAST_WRITE   = (LANES == 1) ? 13'd4432 : 13'd4464;
  localparam [12:0] COUNT_END    = LAST_WRITE + 13'd1;

  // ===========================================================================
  // Advance counter and coarse clock gate (ungated clock)
  // ===========================================================================

  // advance_q holds the number of the current advance cycle from cycle 1 on.
  reg  [12:0] advance_q;
  reg         gate_en_q;
  wire        gclk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_q <= COUNT_END;
    end else if (adv) begin
      if (blk_start) begin
        advance_q <= 13'd1;
      end else if (advance_q != COUNT_END) begin
        advance_q <= advance_q + 13'd1;
      end
    end
  end

  // Opened by the block start, so the first lane start at cycle 7 is clocked;
  // closed after the last weight write.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_en_q <= 1'b0;
    end else if (adv) begin
      if (blk_start) begin
        gate_en_q <= 1'b1;
      end else if (advance_q == LAST_WRITE) begin
        gate_en_q <= 1'b0;
      end
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en_q),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // ===========================================================================
  // Estimate burst
  // ===========================================================================

  // Burst read n falls in cycle BURST_FIRST + 2n, so est_req is loaded two
  // cycles before it, and its estimate arrives in BURST_FIRST + 2n + 3.
  // With two lanes the reads alternate, lane 1 first, since slot 27 of
  // lane 1 reads at 1,880 and slot 28 of lane 0 at 1,916.
  wire [12:0] burst_offset_request;
  wire [12:0] burst_offset_data;
  wire        burst_request;
  wire        burst_data;
  wire [2:0]  burst_request_index;
  wire        burst_data_odd;

  assign burst_offset_request = advance_q - (BURST_FIRST - 13'd2);
  assign burst_offset_data    = advance_q - (BURST_FIRST + 13'd3);
  assign burst_request        = !burst_offset_request[0] && (burst_offset_request[12:1] < BURST_READS);
  assign burst_data           = !burst_offset_data[0] && (burst_offset_data[12:1] < BURST_READS);
  assign burst_request_index  = burst_offset_request[3:1];
  assign burst_data_odd       = burst_offset_data[1];

  reg  [7:0]  burst_bin;

  always @(*) begin
    if (LANES == 1) begin
      burst_bin = {refresh, 6'd28 + {3'd0, burst_request_index}};
    end else if (burst_request_index[0]) begin
      burst_bin = {refresh[0], 1'b0, 6'd28 + {4'd0, burst_request_index[2:1]}};
    end else begin
      burst_bin = {refresh[0], 1'b1, 6'd27 + {4'd0, burst_request_index[2:1]}};
    end
  end

  // ===========================================================================
  // Lanes
  // ===========================================================================

  wire [303:0]         sum_next;
  wire [4:0]           scale;
  wire [LANES-1:0]     lane_smoothing;
  wire [LANES-1:0]     lane_capture;
  wire [LANES-1:0]     lane_add_first;
  wire [304*LANES-1:0] lane_sum;
  wire [LANES-1:0]     lane_est_request;
  wire [8*LANES-1:0]   lane_est_bin;
  wire [LANES-1:0]     lane_cov_read;
  wire [8*LANES-1:0]   lane_cov_bin;
  wire [LANES-1:0]     lane_write;
  wire [8*LANES-1:0]   lane_write_bin;
  wire [128*LANES-1:0] lane_write_data;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wire lane_start;
      wire est_push;

      assign lane_start = (advance_q == LANE_START - 13'd1 + LANE_OFFSET * lane);

      // With two lanes the odd burst reads belong to lane 0
      assign est_push = burst_data && ((LANES == 1) || (burst_data_odd == (lane == 0)));

      fde_solver_lane #(
        .LANES       (LANES),
        .LANE        (lane),
        .MOVED_FIRST ((LANES == 2 && lane == 1) ? 27 : 28)
      ) u_lane (
        .clk             (gclk),
        .rst_n           (rst_n),
        .adv             (adv),
        .start           (lane_start),
        .refresh         (refresh),
        .pfloor          (pfloor),
        .w_exp           (w_exp),
        .sum_next        (sum_next),
        .scale           (scale),
        .est_data        (est_data),
        .est_push        (est_push),
        .smoothing       (lane_smoothing[lane]),
        .capture         (lane_capture[lane]),
        .add_first       (lane_add_first[lane]),
        .sum             (lane_sum[304*lane +: 304]),
        .est_request     (lane_est_request[lane]),
        .est_request_bin (lane_est_bin[8*lane +: 8]),
        .cov_read        (lane_cov_read[lane]),
        .cov_read_bin    (lane_cov_bin[8*lane +: 8]),
        .write           (lane_write[lane]),
        .write_bin       (lane_write_bin[8*lane +: 8]),
        .write_data      (lane_write_data[128*lane +: 128])
      );
    end
  endgenerate

  // ===========================================================================
  // Three-bin smoother, shared by the lanes
  // ===========================================================================

  // Each lane holds its running sum; the lanes smooth 32 cycles apart.
  wire [303:0] sum_selected;

  assign sum_selected = (LANES == 2 && lane_smoothing[LANES-1]) ? lane_sum[304*LANES-1 -: 304] : lane_sum[303:0];

  fde_smooth u_smooth (
    .clk         (gclk),
    .rst_n       (rst_n),
    .capture     (|lane_capture),
    .add_first   (|lane_add_first),
    .dload       (dload),
    .cov_rd_data (cov_rd_data),
    .sum         (sum_selected),
    .sum_next    (sum_next),
    .scale       (scale)
  );

  // ===========================================================================
  // Memory ports
  // ===========================================================================

  // Read and write enables are high only in advance cycles. The lanes never
  // request in the same cycle, since lane 1 runs 32 cycles behind lane 0.
  reg        est_req_q;
  reg  [7:0] est_bin_q;
  wire       lane_request;
  wire [7:0] lane_request_bin;

  assign lane_request     = |lane_est_request;
  assign lane_request_bin = (LANES == 2 && lane_est_request[LANES-1]) ? lane_est_bin[8*LANES-1 -: 8] : lane_est_bin[7:0];

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      est_req_q <= 1'b0;
      est_bin_q <= 8'd0;
    end else if (adv) begin
      est_req_q <= lane_request || burst_request;
      est_bin_q <= burst_request ? burst_bin : lane_request_bin;
    end
  end

  assign est_req    = est_req_q;
  assign est_bin    = est_bin_q;

  wire       upper_read;
  wire       upper_write;

  assign upper_read  = (LANES == 2) && lane_cov_read[LANES-1];
  assign upper_write = (LANES == 2) && lane_write[LANES-1];

  assign cov_rd_en  = adv && (|lane_cov_read);
  assign cov_rd_bin = upper_read ? lane_cov_bin[8*LANES-1 -: 8] : lane_cov_bin[7:0];
  assign w_wr_en    = adv && (|lane_write);
  assign w_wr_bin   = upper_write ? lane_write_bin[8*LANES-1 -: 8] : lane_write_bin[7:0];
  assign w_wr_data  = upper_write ? lane_write_data[128*LANES-1 -: 128] : lane_write_data[127:0];

  // ===========================================================================
  // Assertions
  // ===========================================================================

  always @(posedge clk) begin
    if (adv) begin
      assert (!(lane_request && burst_request));
      assert (!(blk_start && gate_en_q));
    end
  end

endmodule
