// ===========================================================================
// fde_bctl.v  Branch control, block timing and bin memory arbitration
// ===========================================================================

module fde_bctl (
  input         clk,
  input         rst_n,
  input         scan_en,

  // commands and data from the top
  input         adv_in,
  input         blk_start,
  input         blk_zero_old,
  input         blk_half,
  input         est_req,
  input  [7:0]  est_bin,
  input  [31:0] pil_word,
  input  [31:0] wgt_word,
  input  [3:0]  cfg_out_exp,
  input  [2:0]  cfg_mu,
  input  [3:0]  cfg_w_exp,

  // registered copies for the units
  output        adv,
  output        fft_start,
  output        fft_zero_old,
  output        fft_half,
  output [3:0]  out_exp,
  output [2:0]  mu,
  output [3:0]  w_exp,
  output [31:0] pilot,
  output [31:0] weight,

  // MAC pass timing
  output        mac_pass,
  output        mac_issue,
  output [7:0]  mac_bin,

  // bin memory clients
  input         fft_wr_en,
  input  [7:0]  fft_wr_addr,
  input  [31:0] fft_wr_data,
  input         mac_wr,
  input  [7:0]  mac_wr_bin,
  input  [31:0] mac_wr_data,

  // bin memory
  output        mem_en,
  output        mem_wr,
  output [7:0]  mem_addr,
  output [63:0] mem_wr_data,
  output [63:0] mem_wr_mask,
  input  [31:0] mem_rd_estimate,

  // FFT status
  input  [3:0]  fft_blk_exp,
  input         fft_sat_pulse,

  // memory test: held from its start until its zeroing pass
  input         test_hold,
  input         test_zero,

  // outputs to the top
  output [31:0] est_word,
  output        init_done,
  output [3:0]  blk_exp,
  output        sat_pulse
);

  // ===========================================================================
  // Schedule constants (advance cycles from the block start)
  // ===========================================================================

  localparam [12:0] MAC_OPEN   = 13'd2147;
  localparam [12:0] MAC_FIRST  = 13'd2150;
  localparam [12:0] MAC_LAST   = 13'd4190;
  localparam [12:0] MAC_CLOSE  = 13'd4216;
  localparam [12:0] BLOCK_LAST = 13'd4471;

  // ===========================================================================
  // Ungated registers: advance enable, block start, clock gate enable
  // ===========================================================================

  reg  adv_q;
  reg  start_q;
  reg  zero_old_q;
  reg  half_q;
  reg  running;
  reg  zeroing;
  reg  gate_en_q;

  wire block_end;
  wire zero_end;

  wire running_next = blk_start | (running & ~block_end);
  wire zeroing_next = (zeroing & ~zero_end) | test_zero;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adv_q      <= 1'b0;
      start_q    <= 1'b0;
      zero_old_q <= 1'b0;
      half_q     <= 1'b0;
      running    <= 1'b0;
      zeroing    <= 1'b1;
      gate_en_q  <= 1'b1;
    end else begin
      adv_q   <= adv_in;
      start_q <= blk_start;
      if (blk_start) begin
        zero_old_q <= blk_zero_old;
        half_q     <= blk_half;
      end
      running   <= running_next;
      zeroing   <= zeroing_next;
      gate_en_q <= running_next | zeroing_next;
    end
  end

  assign adv          = adv_q;
  assign fft_start    = start_q;
  assign fft_zero_old = zero_old_q;
  assign fft_half     = half_q;

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  wire gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en_q),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // ===========================================================================
  // Block cycle counter and MAC pass decode
  // ===========================================================================

  // The counter rests at 0 between blocks, so it reads 0 in the start cycle
  // without a load from the ungated start pulse.
  reg  [12:0] block_cycle;
  reg         mac_pass_q;
  reg         mac_issue_q;
  reg  [7:0]  mac_bin_q;

  wire [12:0] cycle_next = block_end ? 13'd0 : block_cycle + 13'd1;
  wire        step       = running & adv_q;

  assign block_end = running & adv_q & (block_cycle == BLOCK_LAST);

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      block_cycle <= 13'd0;
      mac_pass_q  <= 1'b0;
      mac_issue_q <= 1'b0;
      mac_bin_q   <= 8'd0;
    end else if (step) begin
      block_cycle <= cycle_next;
      mac_pass_q  <= (cycle_next >= MAC_OPEN) & (cycle_next < MAC_CLOSE);
      mac_issue_q <= (cycle_next >= MAC_FIRST) & (cycle_next <= MAC_LAST) &
                     (cycle_next[2:0] == MAC_FIRST[2:0]);
      if (mac_issue_q) begin
        mac_bin_q <= mac_bin_q + 8'd1;
      end
    end
  end

  assign mac_pass  = mac_pass_q;
  assign mac_issue = mac_issue_q;
  assign mac_bin   = mac_bin_q;

  // ===========================================================================
  // Input registers
  // ===========================================================================

  // Pilot, weight and estimate requests move on advance cycles, as the
  // top's registers that drive them do.
  reg  [31:0] pilot_q;
  reg  [31:0] weight_q;
  reg         est_req_q;
  reg  [7:0]  est_bin_q;
  reg  [3:0]  out_exp_q;
  reg  [2:0]  mu_q;
  reg  [3:0]  w_exp_q;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_q   <= 32'd0;
      weight_q  <= 32'd0;
      est_req_q <= 1'b0;
      est_bin_q <= 8'd0;
      out_exp_q <= 4'd0;
      mu_q      <= 3'd0;
      w_exp_q   <= 4'd0;
    end else begin
      if (adv_q) begin
        pilot_q   <= pil_word;
        weight_q  <= wgt_word;
        est_req_q <= est_req;
        est_bin_q <= est_bin;
      end
      out_exp_q <= cfg_out_exp;
      mu_q      <= cfg_mu;
      w_exp_q   <= cfg_w_exp;
    end
  end

  assign pilot   = pilot_q;
  assign weight  = weight_q;
  assign out_exp = out_exp_q;
  assign mu      = mu_q;
  assign w_exp   = w_exp_q;

  // ===========================================================================
  // Zeroing pass after core reset and after a memory test
  // ===========================================================================

  // Runs on every clock: no block can start before init_done. A pass ends
  // with the index back at 0, where the next one starts.
  reg  [7:0] zero_index;
  reg        init_done_q;

  assign zero_end = zeroing & (zero_index == 8'd255);

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      zero_index <= 8'd0;
    end else if (zeroing) begin
      zero_index <= zero_index + 8'd1;
    end
  end

  // On the ungated clock, since the gate is closed when a test starts
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done_q <= 1'b0;
    end else if (test_hold) begin
      init_done_q <= 1'b0;
    end else if (zero_end) begin
      init_done_q <= 1'b1;
    end
  end

  assign init_done = init_done_q;

  // ===========================================================================
  // Bin memory arbitration
  // ===========================================================================

  // Accesses by fixed phase: stage 8 writes X, the MAC reads at phase 6 and
  // writes H at phase 2, estimate reads take phase 0 or 4.
  wire fft_access = fft_wr_en & adv_q;
  wire mac_read   = mac_issue_q & adv_q;
  wire mac_write  = mac_wr & adv_q;
  wire est_read   = est_req_q & adv_q;

  assign mem_en   = zeroing | fft_access | mac_read | mac_write | est_read;
  assign mem_wr   = zeroing | fft_access | mac_write;

  assign mem_addr = ({8{zeroing}}    & zero_index)
                  | ({8{fft_access}} & fft_wr_addr)
                  | ({8{mac_read}}   & mac_bin_q)
                  | ({8{mac_write}}  & mac_wr_bin)
                  | ({8{est_read}}   & est_bin_q);

  assign mem_wr_data = zeroing ? 64'd0 : {mac_wr_data, fft_wr_data};
  assign mem_wr_mask = {{32{zeroing | mac_write}}, {32{zeroing | fft_access}}};

  // ===========================================================================
  // Estimate read data and status outputs
  // ===========================================================================

  reg         est_load;
  reg  [31:0] est_word_q;
  reg  [3:0]  blk_exp_q;
  reg         sat_pulse_q;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      est_load    <= 1'b0;
      est_word_q  <= 32'd0;
      blk_exp_q   <= 4'd0;
      sat_pulse_q <= 1'b0;
    end else begin
      est_load <= est_read;
      if (est_load) begin
        est_word_q <= mem_rd_estimate;
      end
      blk_exp_q   <= fft_blk_exp;
      sat_pulse_q <= fft_sat_pulse;
    end
  end

  assign est_word  = est_word_q;
  assign blk_exp   = blk_exp_q;
  assign sat_pulse = sat_pulse_q;

  // ===========================================================================
  // Bin memory checks
  // ===========================================================================

  wire [2:0] access_count = {2'd0, zeroing} + {2'd0, fft_access} + {2'd0, mac_read}
                          + {2'd0, mac_write} + {2'd0, est_read};

  always @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      assert (!(est_read & fft_access));
      assert (access_count <= 3'd1);
    end
  end

endmodule
