// ===========================================================================
// fde_four_state_tb.sv  Power-on and first block from an unknown state
// ===========================================================================

`timescale 1ns / 1ps

module fde_four_state_tb;

  // ---------------------------------------------------------------------------
  // Timing
  // ---------------------------------------------------------------------------

  localparam real CORE_PERIOD  = 7.2338;
  localparam real RADIO_PERIOD = 32.552;
  localparam real REG_PERIOD   = 20.0;

  localparam int  CORE_MIN_RESET  = 8;
  localparam int  RADIO_MIN_RESET = 4;
  localparam int  REG_MIN_RESET   = 4;
  localparam int  SYNC_EDGES      = 2;

  localparam int  REG_ACK_MAX     = 4000;
  localparam int  BLOCK_BINS      = 256;
  localparam int  RUN_LIMIT       = 40000;
  localparam int  TAIL_CYCLES     = 1000;

  localparam logic [7:0] ADDR_CTRL        = 8'h01;
  localparam logic [7:0] ADDR_ARM         = 8'h02;
  localparam logic [7:0] ADDR_STATUS      = 8'h06;
  localparam logic [7:0] ADDR_BLOCK_COUNT = 8'h07;

  // ---------------------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------------------

  logic        clk_core  = 1'b0;
  logic        clk_radio = 1'b0;
  logic        clk_reg   = 1'b0;
  logic        rst_core_n;
  logic        rst_radio_n;
  logic        rst_reg_n;

  logic [3:0]  smp_valid = 4'b0000;
  logic [23:0] smp_data [4] = '{24'd0, 24'd0, 24'd0, 24'd0};

  logic        pil_valid = 1'b0;
  logic [31:0] pil_data  = 32'd0;
  wire         pil_ready;

  wire         out_valid;
  wire  [35:0] out_data;
  wire  [7:0]  out_bin;

  logic        reg_req   = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr  = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  wire  [37:0] scan_out;

  // Functional mode from power-on: scan_en and scan_mode low throughout
  fde_top dut (
    .clk_core    (clk_core),
    .clk_radio   (clk_radio),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_radio_n (rst_radio_n),
    .rst_reg_n   (rst_reg_n),
    .smp0_valid  (smp_valid[0]),
    .smp0_data   (smp_data[0]),
    .smp1_valid  (smp_valid[1]),
    .smp1_data   (smp_data[1]),
    .smp2_valid  (smp_valid[2]),
    .smp2_data   (smp_data[2]),
    .smp3_valid  (smp_valid[3]),
    .smp3_data   (smp_data[3]),
    .pil_valid   (pil_valid),
    .pil_data    (pil_data),
    .pil_ready   (pil_ready),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_bin     (out_bin),
    .out_ready   (1'b1),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (38'd0),
    .scan_out    (scan_out)
  );

  logic check_on = 1'b0;

  fde_control_monitor monitor (
    .clk_core  (clk_core),
    .clk_reg   (clk_reg),
    .check_on  (check_on),
    .pil_ready (pil_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_bin   (out_bin),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // ---------------------------------------------------------------------------
  // Clocks, phases as in the top-level testbench
  // ---------------------------------------------------------------------------

  initial begin
    #0.4;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.3;
    forever #(RADIO_PERIOD / 2.0) clk_radio = ~clk_radio;
  end

  initial begin
    #2.9;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  longint core_cycle = 0;

  always @(posedge clk_core)
    core_cycle++;

  // ---------------------------------------------------------------------------
  // Power-on reset
  // ---------------------------------------------------------------------------

  // All three resets are asserted together at time zero and each is
  // released after exactly its minimum length. With these clock phases no
  // release falls within 3 ns of a rising edge of its own clock.
  bit core_out  = 1'b0;
  bit radio_out = 1'b0;
  bit reg_out   = 1'b0;

  initial begin
    rst_core_n = 1'b0;
    rst_radio_n = 1'b0;
    rst_reg_n = 1'b0;
  end

  initial begin
    #(CORE_MIN_RESET * CORE_PERIOD);
    rst_core_n = 1'b1;
    $display("FOURSTATE rst_core_n released at %.3f ns", $realtime);
    repeat (SYNC_EDGES) @(posedge clk_core);
    core_out = 1'b1;
  end

  initial begin
    #(RADIO_MIN_RESET * RADIO_PERIOD);
    rst_radio_n = 1'b1;
    $display("FOURSTATE rst_radio_n released at %.3f ns", $realtime);
    repeat (SYNC_EDGES) @(posedge clk_radio);
    radio_out = 1'b1;
  end

  initial begin
    #(REG_MIN_RESET * REG_PERIOD);
    rst_reg_n = 1'b1;
    $display("FOURSTATE rst_reg_n released at %.3f ns", $realtime);
    repeat (SYNC_EDGES) @(posedge clk_reg);
    reg_out = 1'b1;
  end

  // Checks run from the first core edge at which every domain is out of reset
  always @(posedge clk_core) begin
    if (core_out && radio_out && reg_out && !check_on) begin
      check_on <= 1'b1;
      $display("FOURSTATE checks from core cycle %0d", core_cycle);
    end
  end

  // ---------------------------------------------------------------------------
  // Sample streams: a chip every eight radio cycles on all four antennas
  // ---------------------------------------------------------------------------

  int radio_after = 0;

  always @(negedge clk_radio) begin
    if (rst_radio_n === 1'b1)
      radio_after++;
    for (int a = 0; a < 4; a++) begin
      smp_data[a] = 24'($urandom());
      smp_valid[a] = radio_after % 8 == 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Pilot source and output count
  // ---------------------------------------------------------------------------

  // pil_ready is registered, so its value at the falling edge decides the
  // transfer at the next rising edge
  bit     pilot_on  = 1'b0;
  bit     pil_take  = 1'b0;
  longint pil_words = 0;
  longint transfers = 0;
  longint first_out = -1;

  always @(negedge clk_core) begin
    if (pil_take) begin
      pil_words++;
      pil_data = $urandom();
    end
    pil_valid = pilot_on;
    pil_take = pil_valid && pil_ready === 1'b1;

    if (out_valid === 1'b1) begin
      transfers++;
      if (first_out < 0)
        first_out = core_cycle + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Register master, four-phase
  // ---------------------------------------------------------------------------

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      waited++;
      if (waited > REG_ACK_MAX) begin
        $error("FOURSTATE register 0x%02h: no acknowledge in %0d register cycles", addr, REG_ACK_MAX);
        $finish;
      end
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
      waited++;
      if (waited > 2 * REG_ACK_MAX) begin
        $error("FOURSTATE register 0x%02h: acknowledge stays high", addr);
        $finish;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Bring-up after power-on, then one whole block out
  // ---------------------------------------------------------------------------

  initial begin : bring_up
    logic [31:0] rdata;
    logic [15:0] start_block;

    wait (check_on);

    // zeroing done
    rdata = 32'd0;
    while (rdata[10] !== 1'b1)
      reg_access(1'b0, ADDR_STATUS, 32'd0, rdata);
    $display("FOURSTATE zeroing done at core cycle %0d", core_cycle);

    // arm two blocks ahead, enable, start the pilot source
    reg_access(1'b0, ADDR_BLOCK_COUNT, 32'd0, rdata);
    start_block = rdata[15:0] + 16'd2;
    reg_access(1'b1, ADDR_ARM, {16'd0, start_block}, rdata);
    pil_data = $urandom();
    pilot_on = 1'b1;
    reg_access(1'b1, ADDR_CTRL, 32'd1, rdata);
    reg_access(1'b0, ADDR_STATUS, 32'd0, rdata);
    $display("FOURSTATE armed with S = %0d at core cycle %0d, STATUS 0x%08h", start_block, core_cycle, rdata);
    if (rdata[8] !== 1'b1 || rdata[1] !== 1'b0) begin
      $error("FOURSTATE bring-up: STATUS 0x%08h, expected armed and no late arm", rdata);
      $finish;
    end

    // one whole block, then a tail
    while (transfers < BLOCK_BINS && core_cycle < RUN_LIMIT)
      @(posedge clk_core);
    if (transfers < BLOCK_BINS) begin
      $error("FOURSTATE only %0d bins out by core cycle %0d", transfers, core_cycle);
      $finish;
    end
    repeat (TAIL_CYCLES) @(posedge clk_core);
    $display("FOURSTATE %0d bins out from core cycle %0d, %0d pilot words taken", transfers, first_out, pil_words);
    $finish;
  end

endmodule
