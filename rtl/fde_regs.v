// ===========================================================================
// fde_regs.v  Register port handshake and core register bank
// ===========================================================================

module fde_regs (
  input         clk_reg,
  input         rst_reg_n,
  input         clk_core,
  input         rst_core_n,
  input         scan_en,
  input         reg_req,
  input         reg_write,
  input  [7:0]  reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,
  output        ctrl_enable,
  output        arm_pulse,
  output [15:0] arm_start,
  output [15:0] config_word,
  output [15:0] dload,
  output [15:0] pfloor,
  output [2:0]  status_clear,
  output        skip_clear,
  input  [2:0]  status_flags,
  input         armed,
  input         running,
  input         init_done,
  input  [15:0] block_count,
  input  [15:0] skip_count,
  input  [15:0] block_exp,
  input  [3:0]  sat_pulse,
  output        mbist_start,
  output        mbist_check,
  input         mbist_refused,
  input         mbist_running,
  input         mbist_done,
  input         mbist_check_last,
  input  [17:0] mbist_fail
);

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam [7:0]  ADDR_ID          = 8'h00;
  localparam [7:0]  ADDR_CTRL        = 8'h01;
  localparam [7:0]  ADDR_ARM         = 8'h02;
  localparam [7:0]  ADDR_CONFIG      = 8'h03;
  localparam [7:0]  ADDR_DLOAD       = 8'h04;
  localparam [7:0]  ADDR_PFLOOR      = 8'h05;
  localparam [7:0]  ADDR_STATUS      = 8'h06;
  localparam [7:0]  ADDR_BLOCK_COUNT = 8'h07;
  localparam [7:0]  ADDR_SKIP_COUNT  = 8'h08;
  localparam [7:0]  ADDR_BLOCK_EXP   = 8'h09;
  localparam [7:0]  ADDR_SAT_COUNT   = 8'h0A;
  localparam [7:0]  ADDR_MBIST_CTRL  = 8'h0B;
  localparam [7:0]  ADDR_MBIST_FAIL  = 8'h0C;

  // Part 0x0FDE, major release 1, base-layer release 3. The metal
  // revision in bits 3:0 comes from tie cells.
  localparam [27:0] ID_RELEASE       = 28'h0FDE013;
  localparam [15:0] CONFIG_RESET     = 16'hC434;
  localparam [15:0] DLOAD_RESET      = 16'd64;
  localparam [15:0] PFLOOR_RESET     = 16'd16;

  // Write data above bit 15 has no field; scan_en has no clock gate to open
  wire unused_inputs;

  assign unused_inputs = &{1'b0, reg_wdata[31:16], scan_en};

  // ===========================================================================
  // Register clock side
  // ===========================================================================

  reg         req_q;
  reg         ack_q;
  reg  [31:0] rdata_q;
  reg         write_hold_q;
  reg  [7:0]  addr_hold_q;
  reg  [15:0] wdata_hold_q;
  wire        ack_sync;
  wire        ack_rst_n;
  wire        accept;

  reg         core_ack_q;
  reg  [31:0] core_rdata_q;

  // The acknowledge side also clears during a core reset, so reg_ack stays
  // low in it. At the core's release the core acknowledge is still low for
  // three core cycles, so the release meets a constant input.
  assign ack_rst_n = rst_reg_n & rst_core_n;

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk   (clk_reg),
    .rst_n (ack_rst_n),
    .d     (core_ack_q),
    .q     (ack_sync)
  );

  // Request capture
  assign accept = reg_req & ~req_q;

  always @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  // Held request registers take no reset. A register-port reset must not
  // change them while the core may still take the request in flight, for
  // up to two core cycles, so that a write is performed whole or not at
  // all. A requester holds them while reg_req is high, and a new request
  // follows at least one register cycle with reg_req low.
  always @(posedge clk_reg) begin
    if (accept) begin
      write_hold_q <= reg_write;
      addr_hold_q  <= reg_addr;
      wdata_hold_q <= reg_wdata[15:0];
    end
  end

  // Acknowledge and read data, loaded from the core's held read data
  always @(posedge clk_reg or negedge ack_rst_n) begin
    if (!ack_rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= ack_sync;
    end
  end

  always @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      rdata_q <= 32'd0;
    end else if (ack_sync & ~ack_q) begin
      rdata_q <= core_rdata_q;
    end
  end

  assign reg_ack   = ack_q;
  assign reg_rdata = rdata_q;

  // ===========================================================================
  // Core clock side
  // ===========================================================================

  wire req_sync;
  wire access;
  wire write_access;

  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (req_q),
    .q     (req_sync)
  );

  // One access per request, on the first cycle the request is seen
  assign access       = req_sync & ~core_ack_q;
  assign write_access = access & write_hold_q;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_ack_q <= 1'b0;
    end else begin
      core_ack_q <= req_sync;
    end
  end

  // ===========================================================================
  // Register bank
  // ===========================================================================

  reg        enable_q;
  reg [15:0] arm_start_q;
  reg        arm_pulse_q;
  reg [3:0]  out_exp_q;
  reg [2:0]  mu_q;
  reg [2:0]  nu_q;
  reg [3:0]  w_exp_q;
  reg [15:0] dload_q;
  reg [15:0] pfloor_q;
  reg [2:0]  status_clear_q;
  reg        skip_clear_q;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      enable_q    <= 1'b0;
      arm_start_q <= 16'd0;
      out_exp_q   <= CONFIG_RESET[3:0];
      mu_q        <= CONFIG_RESET[6:4];
      nu_q        <= CONFIG_RESET[10:8];
      w_exp_q     <= CONFIG_RESET[15:12];
      dload_q     <= DLOAD_RESET;
      pfloor_q    <= PFLOOR_RESET;
    end else if (write_access) begin
      case (addr_hold_q)
        ADDR_CTRL: begin
          enable_q <= wdata_hold_q[0];
        end
        ADDR_ARM: begin
          arm_start_q <= wdata_hold_q;
        end
        ADDR_CONFIG: begin
          out_exp_q <= wdata_hold_q[3:0];
          mu_q      <= wdata_hold_q[6:4];
          nu_q      <= wdata_hold_q[10:8];
          w_exp_q   <= wdata_hold_q[15:12];
        end
        ADDR_DLOAD: begin
          dload_q <= wdata_hold_q;
        end
        ADDR_PFLOOR: begin
          pfloor_q <= wdata_hold_q;
        end
        default: begin
        end
      endcase
    end
  end

  // Write pulses
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      arm_pulse_q    <= 1'b0;
      status_clear_q <= 3'd0;
      skip_clear_q   <= 1'b0;
    end else begin
      arm_pulse_q    <= write_access && (addr_hold_q == ADDR_ARM);
      status_clear_q <= (write_access && (addr_hold_q == ADDR_STATUS)) ? wdata_hold_q[2:0] : 3'd0;
      skip_clear_q   <= write_access && (addr_hold_q == ADDR_SKIP_COUNT);
    end
  end

  // Saturated bins per branch. A bin flagged in the cycle of a clearing
  // write is counted after the clear.
  reg  [31:0] sat_count_q;
  wire        sat_clear;

  assign sat_clear = write_access && (addr_hold_q == ADDR_SAT_COUNT);

  genvar branch;
  generate
    for (branch = 0; branch < 4; branch = branch + 1) begin : g_sat
      wire [7:0] count;
      wire       full;

      assign count = sat_count_q[8 * branch +: 8];
      assign full  = (count == 8'hFF);

      always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
          sat_count_q[8 * branch +: 8] <= 8'd0;
        end else if (sat_clear) begin
          sat_count_q[8 * branch +: 8] <= {7'd0, sat_pulse[branch]};
        end else if (sat_pulse[branch] && !full) begin
          sat_count_q[8 * branch +: 8] <= count + 8'd1;
        end
      end
    end
  endgenerate

  // ===========================================================================
  // Memory test requests and refused flag
  // ===========================================================================

  reg mbist_start_q;
  reg mbist_check_q;
  reg refused_clear_q;
  reg refused_q;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mbist_start_q   <= 1'b0;
      mbist_check_q   <= 1'b0;
      refused_clear_q <= 1'b0;
    end else begin
      mbist_start_q   <= write_access && (addr_hold_q == ADDR_MBIST_CTRL) && wdata_hold_q[0];
      mbist_check_q   <= write_access && (addr_hold_q == ADDR_MBIST_CTRL) && wdata_hold_q[0] && wdata_hold_q[1];
      refused_clear_q <= write_access && (addr_hold_q == ADDR_STATUS) && wdata_hold_q[3];
    end
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      refused_q <= 1'b0;
    end else begin
      refused_q <= mbist_refused || (refused_q && !refused_clear_q);
    end
  end

  // ===========================================================================
  // Metal revision
  // ===========================================================================

  wire [3:0] metal_revision;

  rev_tie #(
    .VALUE (1'b0)
  ) u_revision0 (
    .value (metal_revision[0])
  );

  rev_tie #(
    .VALUE (1'b0)
  ) u_revision1 (
    .value (metal_revision[1])
  );

  rev_tie #(
    .VALUE (1'b0)
  ) u_revision2 (
    .value (metal_revision[2])
  );

  rev_tie #(
    .VALUE (1'b0)
  ) u_revision3 (
    .value (metal_revision[3])
  );

  // ===========================================================================
  // Read data
  // ===========================================================================

  reg [31:0] read_value;

  always @(*) begin
    case (addr_hold_q)
      ADDR_ID:          read_value = {ID_RELEASE, metal_revision};
      ADDR_CTRL:        read_value = {31'd0, enable_q};
      ADDR_ARM:         read_value = {15'd0, armed, arm_start_q};
      ADDR_CONFIG:      read_value = {16'd0, w_exp_q, 1'b0, nu_q, 1'b0, mu_q, out_exp_q};
      ADDR_DLOAD:       read_value = {16'd0, dload_q};
      ADDR_PFLOOR:      read_value = {16'd0, pfloor_q};
      ADDR_STATUS:      read_value = {21'd0, init_done, running, armed, 4'd0, refused_q, status_flags};
      ADDR_BLOCK_COUNT: read_value = {16'd0, block_count};
      ADDR_SKIP_COUNT:  read_value = {16'd0, skip_count};
      ADDR_BLOCK_EXP:   read_value = {16'd0, block_exp};
      ADDR_SAT_COUNT:   read_value = sat_count_q;
      ADDR_MBIST_CTRL:  read_value = {29'd0, mbist_check_last, mbist_done, mbist_running};
      ADDR_MBIST_FAIL:  read_value = {14'd0, mbist_fail};
      default:          read_value = 32'd0;
    endcase
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_rdata_q <= 32'd0;
    end else if (access) begin
      core_rdata_q <= read_value;
    end
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  assign ctrl_enable  = enable_q;
  assign arm_pulse    = arm_pulse_q;
  assign arm_start    = arm_start_q;
  assign config_word  = {w_exp_q, 1'b0, nu_q, 1'b0, mu_q, out_exp_q};
  assign dload        = dload_q;
  assign pfloor       = pfloor_q;
  assign status_clear = status_clear_q;
  assign skip_clear   = skip_clear_q;
  assign mbist_start  = mbist_start_q;
  assign mbist_check  = mbist_check_q;

endmodule
