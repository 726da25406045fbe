// ===========================================================================
// fde_osb.v  Overlap-save buffer capture and block count crossing
// ===========================================================================

module fde_osb (
  // radio side
  input          clk_radio,
  input          rst_radio_n,
  input          smp_valid,
  input  [23:0]  smp_data,
  input          cap_en,

  // core side
  input          clk_core,
  input          rst_core_n,
  input          rst_radio_core_n,
  input          rst_track_n,
  input          adv,
  input          scan_en,
  input          test_window,

  // buffer write port A
  output         buf_wr_en,
  output [7:0]   buf_wr_addr,
  output [31:0]  buf_wr_data,

  // buffer read port B
  output         buf_rd_en,
  output [7:0]   buf_rd_addr,
  input  [31:0]  buf_rd_data,

  // FFT stage 1 reads
  input          fft_rd_en,
  input  [7:0]   fft_rd_addr,

  // block state to the FFT and the top
  output [127:0] early_words,
  output [7:0]   blk_count,
  output         radio_idle
);

  // ===========================================================================
  // Radio side: capture, write pointer, Gray block count
  // ===========================================================================

  reg         capture_valid;
  reg  [23:0] capture_data;
  reg  [7:0]  write_pointer;
  reg  [7:0]  radio_count;
  reg  [7:0]  radio_count_gray;

  wire [7:0]  radio_count_next = radio_count + 8'd1;
  wire        block_end        = capture_valid & (write_pointer[6:0] == 7'd127);

  always @(posedge clk_radio or negedge rst_radio_n) begin
    if (!rst_radio_n) begin
      capture_valid    <= 1'b0;
      capture_data     <= 24'd0;
      write_pointer    <= 8'd0;
      radio_count      <= 8'd0;
      radio_count_gray <= 8'd0;
    end else begin
      capture_valid <= smp_valid & cap_en;
      if (smp_valid & cap_en) begin
        capture_data <= smp_data;
      end

      if (capture_valid) begin
        write_pointer <= write_pointer + 8'd1;
      end

      if (block_end) begin
        radio_count      <= radio_count_next;
        radio_count_gray <= radio_count_next ^ {1'b0, radio_count_next[7:1]};
      end
    end
  end

  // The memory test owns the buffer while its window is open, so writes
  // stop. The pointer and the block count go on as usual, which keeps the
  // block tracking, and the samples of these cycles are lost.
  wire test_window_radio;

  sync_2ff #(
    .WIDTH (1)
  ) u_window_sync (
    .clk   (clk_radio),
    .rst_n (rst_radio_n),
    .d     (test_window),
    .q     (test_window_radio)
  );

  // sample word, I and Q sign-extended
  assign buf_wr_en   = capture_valid & ~test_window_radio;
  assign buf_wr_addr = write_pointer;
  assign buf_wr_data = {{4{capture_data[23]}}, capture_data[23:12],
                        {4{capture_data[11]}}, capture_data[11:0]};

  // ===========================================================================
  // Core side reset
  // ===========================================================================

  reg  radio_idle_q;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      radio_idle_q <= 1'b0;
    end else begin
      radio_idle_q <= ~rst_radio_core_n;
    end
  end

  assign radio_idle = radio_idle_q;

  // ===========================================================================
  // Block count crossing
  // ===========================================================================

  wire [7:0] count_gray_sync;

  sync_2ff #(
    .WIDTH (8)
  ) u_count_sync (
    .clk   (clk_core),
    .rst_n (rst_track_n),
    .d     (radio_count_gray),
    .q     (count_gray_sync)
  );

  // Gray to binary
  reg [7:0] count_decoded;
  integer   bit_index;

  always @(*) begin
    count_decoded[7] = count_gray_sync[7];
    for (bit_index = 6; bit_index >= 0; bit_index = bit_index - 1) begin
      count_decoded[bit_index] = count_decoded[bit_index + 1] ^ count_gray_sync[bit_index];
    end
  end

  // ===========================================================================
  // Early word copy
  // ===========================================================================

  // On each new block the first four words of the half that the next block
  // overwrites are copied, and only then does blk_count advance. FFT stage 1
  // reads take port B first. The copy waits while the memory test window
  // is open.
  reg  [7:0]   synced_count;
  reg  [7:0]   blk_count_q;
  reg          copy_active;
  reg  [1:0]   copy_index;
  reg          copy_half;
  reg          capture_word;
  reg  [1:0]   capture_index;
  reg  [127:0] early_words_q;

  wire copy_begin = (synced_count != blk_count_q) & ~copy_active & ~capture_word;
  wire copy_read  = copy_active & ~fft_rd_en & ~test_window;

  always @(posedge clk_core or negedge rst_track_n) begin
    if (!rst_track_n) begin
      synced_count  <= 8'd0;
      blk_count_q   <= 8'd0;
      copy_active   <= 1'b0;
      copy_index    <= 2'd0;
      copy_half     <= 1'b0;
      capture_word  <= 1'b0;
      capture_index <= 2'd0;
    end else begin
      synced_count <= count_decoded;

      if (copy_begin) begin
        copy_active <= 1'b1;
        copy_index  <= 2'd0;
        copy_half   <= ~blk_count_q[0];
      end else if (copy_read) begin
        copy_index <= copy_index + 2'd1;
        if (copy_index == 2'd3) begin
          copy_active <= 1'b0;
        end
      end

      capture_word  <= copy_read;
      capture_index <= copy_index;
      if (capture_word && capture_index == 2'd3) begin
        blk_count_q <= blk_count_q + 8'd1;
      end
    end
  end

  // Early word clock gate, open from the copy's first read to its last capture
  reg  copy_gate_en_q;
  wire copy_clk;

  always @(posedge clk_core or negedge rst_track_n) begin
    if (!rst_track_n) begin
      copy_gate_en_q <= 1'b0;
    end else begin
      copy_gate_en_q <= copy_active | capture_word;
    end
  end

  clock_gate u_copy_gate (
    .clk     (clk_core),
    .en      (copy_gate_en_q),
    .test_en (scan_en),
    .gclk    (copy_clk)
  );

  // Read data straight into the early word registers. They belong to the
  // block that the top may be starting, which FFT stage 1 reads in advance
  // cycles 2 to 8, so only a core reset clears them. Block 0 after a radio
  // reset takes zeros for its older half at the FFT instead.
  genvar word;

  generate
    for (word = 0; word < 4; word = word + 1) begin : g_early
      always @(posedge copy_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
          early_words_q[32 * word +: 32] <= 32'd0;
        end else if (capture_word && capture_index == word) begin
          early_words_q[32 * word +: 32] <= buf_rd_data;
        end
      end
    end
  endgenerate

  assign early_words = early_words_q;
  assign blk_count   = blk_count_q;

  // ===========================================================================
  // Port B
  // ===========================================================================

  wire fft_read = fft_rd_en & adv;

  assign buf_rd_en   = fft_read | copy_read;
  assign buf_rd_addr = fft_rd_en ? fft_rd_addr : {copy_half, 5'd0, copy_index};

endmodule
