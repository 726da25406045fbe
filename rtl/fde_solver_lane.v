// ===========================================================================
// fde_solver_lane.v  One complex-MAC solver lane, two bins in flight
// ===========================================================================

module fde_solver_lane #(
  parameter LANES       = 1,
  parameter LANE        = 0,
  parameter MOVED_FIRST = 28
) (
  input          clk,
  input          rst_n,
  input          adv,
  input          start,
  input  [1:0]   refresh,
  input  [15:0]  pfloor,
  input  [3:0]   w_exp,
  input  [303:0] sum_next,
  input  [4:0]   scale,
  input  [127:0] est_data,
  input          est_push,
  output         smoothing,
  output         capture,
  output         add_first,
  output [303:0] sum,
  output         est_request,
  output [7:0]   est_request_bin,
  output         cov_read,
  output [7:0]   cov_read_bin,
  output         write,
  output [7:0]   write_bin,
  output [127:0] write_data
);

  // ===========================================================================
  // Operations, operand sources and destinations
  // ===========================================================================

  localparam [2:0] OP_NORM_PAIR = 3'd0;
  localparam [2:0] OP_NORM_OFF  = 3'd1;
  localparam [2:0] OP_FACTOR    = 3'd2;
  localparam [2:0] OP_SCALE_L   = 3'd3;
  localparam [2:0] OP_FORWARD   = 3'd4;
  localparam [2:0] OP_DIAGONAL  = 3'd5;
  localparam [2:0] OP_BACK      = 3'd6;
  localparam [2:0] OP_WEIGHT    = 3'd7;

  localparam [1:0] A_PAIR       = 2'd0;
  localparam [1:0] A_OFF        = 2'd1;
  localparam [1:0] A_PIVOT      = 2'd2;
  localparam [1:0] A_Y          = 2'd3;

  localparam [2:0] B_L          = 3'd0;
  localparam [2:0] B_MANTISSA   = 3'd1;
  localparam [2:0] B_UNIT14     = 3'd2;
  localparam [2:0] B_UNIT15     = 3'd3;
  localparam [2:0] B_SCALE      = 3'd4;

  localparam [2:0] D_PAIR       = 3'd0;
  localparam [2:0] D_OFF        = 3'd1;
  localparam [2:0] D_PIVOT      = 3'd2;
  localparam [2:0] D_L          = 3'd3;
  localparam [2:0] D_Y          = 3'd4;

  localparam [1:0] SAT16        = 2'd0;
  localparam [1:0] SAT19        = 2'd1;
  localparam [1:0] SAT20        = 2'd2;
  localparam [1:0] SAT24        = 2'd3;

  localparam [1:0] SHIFT_FIXED  = 2'd0;
  localparam [1:0] SHIFT_L      = 2'd1;
  localparam [1:0] SHIFT_Z      = 2'd2;
  localparam [1:0] SHIFT_WEIGHT = 2'd3;

  localparam       ACC_WIDTH    = 51;

  // ===========================================================================
  // Slot counters
  // ===========================================================================

  // Slot j starts bin j at phase 0. Bin j - 1 runs alongside at t = phase + 68,
  // and the weights of bin j - 2 are written at phase 4.
  reg  [6:0] phase_q;
  reg  [6:0] slot_q;
  reg        active_q;

  wire       slot_end;
  wire       lane_end;

  assign slot_end = (phase_q == 7'd67);
  assign lane_end = (slot_q == 7'd65) && (phase_q == 7'd4);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q  <= 7'd0;
      slot_q   <= 7'd0;
      active_q <= 1'b0;
    end else if (adv) begin
      if (start) begin
        phase_q  <= 7'd0;
        slot_q   <= 7'd0;
        active_q <= 1'b1;
      end else if (active_q) begin
        if (slot_end) begin
          phase_q <= 7'd0;
          slot_q  <= slot_q + 7'd1;
        end else begin
          phase_q <= phase_q + 7'd1;
        end
        if (lane_end) begin
          active_q <= 1'b0;
        end
      end
    end
  end

  function [7:0] lane_bin;
    input [1:0] refresh_count;
    input [5:0] slot;
    begin
      if (LANES == 1) begin
        lane_bin = {refresh_count, slot};
      end else begin
        lane_bin = {refresh_count[0], LANE[0], slot};
      end
    end
  endfunction

  wire       young_valid;
  wire       old_valid;
  wire       young_parity;
  wire       old_parity;
  wire       moved;

  assign young_valid  = active_q && (slot_q <= 7'd63);
  assign old_valid    = active_q && (slot_q >= 7'd1) && (slot_q <= 7'd64);
  assign young_parity = slot_q[0];
  assign old_parity   = !slot_q[0];
  assign moved        = (slot_q >= MOVED_FIRST) && (slot_q < MOVED_FIRST + 4);

  // ===========================================================================
  // Memory requests, registered one advance cycle ahead
  // ===========================================================================

  wire       next_active;
  wire [6:0] next_phase;
  wire [6:0] next_slot;
  wire [5:0] next_write_slot;
  wire [7:0] next_bin;
  reg  [7:0] next_read_bin;

  assign next_active     = start || (active_q && !lane_end);
  assign next_phase      = (start || slot_end) ? 7'd0 : phase_q + 7'd1;
  assign next_slot       = start ? 7'd0 : (slot_end ? slot_q + 7'd1 : slot_q);
  assign next_write_slot = next_slot[5:0] - 6'd2;
  assign next_bin        = lane_bin(refresh, next_slot[5:0]);

  // Neighbour bins mirrored at the band edges
  always @(*) begin
    case (next_phase[1:0])
      2'd0:    next_read_bin = (next_bin == 8'd0) ? 8'd1 : next_bin - 8'd1;
      2'd2:    next_read_bin = (next_bin == 8'd255) ? 8'd254 : next_bin + 8'd1;
      default: next_read_bin = next_bin;
    endcase
  end

  reg        cov_read_q;
  reg  [7:0] cov_read_bin_q;
  reg        write_q;
  reg  [7:0] write_bin_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_read_q     <= 1'b0;
      cov_read_bin_q <= 8'd0;
      write_q        <= 1'b0;
      write_bin_q    <= 8'd0;
    end else if (adv) begin
      cov_read_q     <= next_active && (next_phase <= 7'd2) && (next_slot <= 7'd63);
      cov_read_bin_q <= next_read_bin;
      write_q        <= next_active && (next_phase == 7'd4) && (next_slot >= 7'd2);
      write_bin_q    <= lane_bin(refresh, next_write_slot);
    end
  end

  assign cov_read        = cov_read_q;
  assign cov_read_bin    = cov_read_bin_q;
  assign write           = write_q;
  assign write_bin       = write_bin_q;

  // Estimate read in phase 4, requested in phase 3
  assign est_request     = young_valid && (phase_q == 7'd2) && !moved;
  assign est_request_bin = lane_bin(refresh, slot_q[5:0]);

  // Smoother: reads in phases 0 to 2, sums in phases 2 to 4, scale in 5
  wire       sum_write;

  assign smoothing = young_valid && (phase_q <= 7'd5);
  assign capture   = adv && young_valid && (phase_q >= 7'd1) && (phase_q <= 7'd3);
  assign add_first = young_valid && (phase_q == 7'd2);
  assign sum_write = adv && young_valid && (phase_q >= 7'd2) && (phase_q <= 7'd4);

  // ===========================================================================
  // Operation schedule
  // ===========================================================================

  // Start phase of every operation of a bin; age 1 marks the older bin, at
  // t = phase + 68. Each phase issues one product at most across the two
  // bins, every operand is written before it is read, and the weights of
  // bin j are complete at t = 138. V, the pivots, the reciprocals and L of
  // columns 1 and 2 are held once, since each is last read before the next
  // bin writes it.
  reg        table_start;
  reg        table_age;
  reg  [2:0] table_kind;
  reg  [1:0] table_row;
  reg  [1:0] table_col;

  always @(*) begin
    table_start = 1'b1;
    table_age   = 1'b0;
    table_kind  = OP_NORM_PAIR;
    table_row   = 2'd0;
    table_col   = 2'd0;
    case (phase_q)
      7'd2:    begin table_age = 1'b1; table_kind = OP_DIAGONAL;  table_row = 2'd3;                    end
      7'd6:    begin                   table_kind = OP_NORM_PAIR; table_row = 2'd0;                    end
      7'd7:    begin                   table_kind = OP_NORM_PAIR; table_row = 2'd1;                    end
      7'd8:    begin                   table_kind = OP_NORM_OFF;  table_row = 2'd1; table_col = 2'd0; end
      7'd9:    begin                   table_kind = OP_NORM_OFF;  table_row = 2'd2; table_col = 2'd0; end
      7'd10:   begin                   table_kind = OP_NORM_OFF;  table_row = 2'd2; table_col = 2'd1; end
      7'd11:   begin                   table_kind = OP_NORM_OFF;  table_row = 2'd3; table_col = 2'd0; end
      7'd12:   begin                   table_kind = OP_NORM_OFF;  table_row = 2'd3; table_col = 2'd1; end
      7'd13:   begin                   table_kind = OP_NORM_OFF;  table_row = 2'd3; table_col = 2'd2; end
      7'd15:   begin table_age = 1'b1; table_kind = OP_BACK;      table_row = 2'd2;                    end
      7'd19:   begin                   table_kind = OP_SCALE_L;   table_row = 2'd1; table_col = 2'd0; end
      7'd20:   begin                   table_kind = OP_SCALE_L;   table_row = 2'd2; table_col = 2'd0; end
      7'd21:   begin                   table_kind = OP_SCALE_L;   table_row = 2'd3; table_col = 2'd0; end
      7'd22:   begin                   table_kind = OP_FACTOR;    table_row = 2'd1; table_col = 2'd1; end
      7'd24:   begin                   table_kind = OP_FACTOR;    table_row = 2'd2; table_col = 2'd1; end
      7'd26:   begin                   table_kind = OP_FACTOR;    table_row = 2'd3; table_col = 2'd1; end
      7'd28:   begin                   table_kind = OP_FORWARD;   table_row = 2'd1;                    end
      7'd31:   begin table_age = 1'b1; table_kind = OP_BACK;      table_row = 2'd1;                    end
      7'd36:   begin                   table_kind = OP_SCALE_L;   table_row = 2'd2; table_col = 2'd1; end
      7'd37:   begin                   table_kind = OP_SCALE_L;   table_row = 2'd3; table_col = 2'd1; end
      7'd38:   begin                   table_kind = OP_FACTOR;    table_row = 2'd2; table_col = 2'd2; end
      7'd41:   begin                   table_kind = OP_FACTOR;    table_row = 2'd3; table_col = 2'd2; end
      7'd44:   begin                   table_kind = OP_FORWARD;   table_row = 2'd2;                    end
      7'd47:   begin table_age = 1'b1; table_kind = OP_BACK;      table_row = 2'd0;                    end
      7'd51:   begin table_age = 1'b1; table_kind = OP_WEIGHT;    table_row = 2'd3;                    end
      7'd52:   begin table_age = 1'b1; table_kind = OP_WEIGHT;    table_row = 2'd2;                    end
      7'd53:   begin                   table_kind = OP_SCALE_L;   table_row = 2'd3; table_col = 2'd2; end
      7'd54:   begin                   table_kind = OP_FACTOR;    table_row = 2'd3; table_col = 2'd3; end
      7'd58:   begin                   table_kind = OP_FORWARD;   table_row = 2'd3;                    end
      7'd62:   begin                   table_kind = OP_DIAGONAL;  table_row = 2'd0;                    end
      7'd63:   begin                   table_kind = OP_DIAGONAL;  table_row = 2'd1;                    end
      7'd64:   begin table_age = 1'b1; table_kind = OP_WEIGHT;    table_row = 2'd1;                    end
      7'd65:   begin                   table_kind = OP_DIAGONAL;  table_row = 2'd2;                    end
      7'd66:   begin table_age = 1'b1; table_kind = OP_WEIGHT;    table_row = 2'd0;                    end
      default: begin table_start = 1'b0;                                                               end
    endcase
  end

  // ===========================================================================
  // Operation sequencing
  // ===========================================================================

  reg        op_busy_q;
  reg  [2:0] op_kind_q;
  reg  [1:0] op_row_q;
  reg  [1:0] op_col_q;
  reg        op_parity_q;
  reg  [1:0] op_product_q;

  wire       op_start;
  wire       issue;
  wire [2:0] kind;
  wire [1:0] row;
  wire [1:0] col;
  wire       parity;
  wire [1:0] product;
  reg  [1:0] product_last;

  assign op_start = table_start && (table_age ? old_valid : young_valid);
  assign issue    = op_start || op_busy_q;
  assign kind     = op_start ? table_kind : op_kind_q;
  assign row      = op_start ? table_row : op_row_q;
  assign col      = op_start ? table_col : op_col_q;
  assign parity   = op_start ? (table_age ? old_parity : young_parity) : op_parity_q;
  assign product  = op_start ? 2'd0 : op_product_q;

  // Products per operation: the initial term, then one per earlier column
  always @(*) begin
    case (kind)
      OP_FACTOR:  product_last = col;
      OP_FORWARD: product_last = row;
      OP_BACK:    product_last = 2'd3 - row;
      default:    product_last = 2'd0;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_busy_q    <= 1'b0;
      op_kind_q    <= 3'd0;
      op_row_q     <= 2'd0;
      op_col_q     <= 2'd0;
      op_parity_q  <= 1'b0;
      op_product_q <= 2'd0;
    end else if (adv) begin
      op_busy_q    <= issue && (product != product_last);
      op_kind_q    <= kind;
      op_row_q     <= row;
      op_col_q     <= col;
      op_parity_q  <= parity;
      op_product_q <= product + 2'd1;
    end
  end

  // ===========================================================================
  // Product decode
  // ===========================================================================

  // Off-diagonal element (i, j), i > j, in the order (1,0) (2,0) (2,1)
  // (3,0) (3,1) (3,2)
  function [2:0] pair_index;
    input [1:0] i;
    input [1:0] j;
    begin
      case (i)
        2'd1:    pair_index = 3'd0;
        2'd2:    pair_index = 3'd1 + {2'd0, j[0]};
        default: pair_index = 3'd3 + {1'b0, j};
      endcase
    end
  endfunction

  wire [1:0] product_col;
  wire [1:0] back_row;

  assign product_col = product - 2'd1;
  assign back_row    = 2'd0 - product;

  reg  [1:0] a_source;
  reg  [2:0] a_index;
  reg  [2:0] b_source;
  reg  [2:0] b_index;
  reg        subtract;
  reg        conjugate;
  reg  [1:0] saturate;
  reg  [2:0] dest;
  reg  [2:0] dest_index;
  reg  [1:0] shift_kind;
  reg  [5:0] fixed_shift;

  always @(*) begin
    a_source    = A_Y;
    a_index     = {1'b0, row};
    b_source    = B_UNIT14;
    b_index     = 3'd0;
    subtract    = 1'b0;
    conjugate   = 1'b0;
    saturate    = SAT24;
    dest        = D_Y;
    dest_index  = {1'b0, row};
    shift_kind  = SHIFT_FIXED;
    fixed_shift = 6'd14;
    case (kind)
      OP_NORM_PAIR: begin
        a_source    = A_PAIR;
        b_source    = B_SCALE;
        saturate    = SAT20;
        dest        = D_PAIR;
        fixed_shift = 6'd1;
      end
      OP_NORM_OFF: begin
        a_source    = A_OFF;
        a_index     = pair_index(row, col);
        b_source    = B_SCALE;
        saturate    = SAT19;
        dest        = D_OFF;
        dest_index  = pair_index(row, col);
        fixed_shift = 6'd1;
      end
      OP_FACTOR: begin
        saturate   = SAT20;
        dest       = (row == col) ? D_PIVOT : D_OFF;
        dest_index = (row == col) ? {1'b0, row} : pair_index(row, col);
        if (product == 2'd0) begin
          a_source = (row == col) ? A_PIVOT : A_OFF;
          a_index  = dest_index;
        end else begin
          a_source  = A_OFF;
          a_index   = pair_index(row, product_col);
          b_source  = B_L;
          b_index   = pair_index(col, product_col);
          subtract  = 1'b1;
          conjugate = 1'b1;
        end
      end
      OP_SCALE_L: begin
        a_source   = A_OFF;
        a_index    = pair_index(row, col);
        b_source   = B_MANTISSA;
        b_index    = {1'b0, col};
        dest       = D_L;
        dest_index = pair_index(row, col);
        shift_kind = SHIFT_L;
      end
      OP_FORWARD: begin
        if (product != 2'd0) begin
          a_index  = {1'b0, product_col};
          b_source = B_L;
          b_index  = pair_index(row, product_col);
          subtract = 1'b1;
        end
      end
      OP_DIAGONAL: begin
        b_source   = B_MANTISSA;
        b_index    = {1'b0, row};
        shift_kind = SHIFT_Z;
      end
      OP_BACK: begin
        if (product != 2'd0) begin
          a_index   = {1'b0, back_row};
          b_source  = B_L;
          b_index   = pair_index(back_row, row);
          subtract  = 1'b1;
          conjugate = 1'b1;
        end
      end
      default: begin
        b_source   = B_UNIT15;
        saturate   = SAT16;
        shift_kind = SHIFT_WEIGHT;
      end
    endcase
  end

  // ===========================================================================
  // Storage
  // ===========================================================================

  // The three-bin sum, then A and V, share one set of registers. The
  // right-hand side y, z, w and finally W is held per bin parity, and so
  // is column 0 of L (entries 6 to 8 hold the odd bins' copy).
  reg  [19:0] pivot_q   [0:3];
  reg  [19:0] off_re_q  [0:5];
  reg  [19:0] off_im_q  [0:5];
  reg  [23:0] l_re_q    [0:8];
  reg  [23:0] l_im_q    [0:8];
  reg  [23:0] y_re_q    [0:7];
  reg  [23:0] y_im_q    [0:7];
  reg  [4:0]  scale_q   [0:1];

  function [3:0] l_entry;
    input [2:0] pair;
    input       odd;
    begin
      if (odd && (pair == 3'd0)) begin
        l_entry = 4'd6;
      end else if (odd && (pair == 3'd1)) begin
        l_entry = 4'd7;
      end else if (odd && (pair == 3'd3)) begin
        l_entry = 4'd8;
      end else begin
        l_entry = {1'b0, pair};
      end
    end
  endfunction

  wire [63:0] mantissa;
  wire [19:0] exponent;

  // ===========================================================================
  // Operand selection
  // ===========================================================================

  reg  [23:0] a_re;
  reg  [23:0] a_im;
  reg  [23:0] b_re;
  reg  [23:0] b_im;
  wire [2:0]  y_entry;
  wire [3:0]  l_select;
  wire [4:0]  scale_selected;
  wire [15:0] mantissa_selected;
  wire [4:0]  exponent_selected;

  assign y_entry           = {parity, a_index[1:0]};
  assign l_select          = l_entry(b_index, parity);
  assign scale_selected    = scale_q[parity];
  assign mantissa_selected = mantissa[16*b_index[1:0] +: 16];
  assign exponent_selected = exponent[5*b_index[1:0] +: 5];

  reg  [39:0] off_selected;

  always @(*) begin
    case (a_index)
      3'd0:    off_selected = {off_re_q[0], off_im_q[0]};
      3'd1:    off_selected = {off_re_q[1], off_im_q[1]};
      3'd2:    off_selected = {off_re_q[2], off_im_q[2]};
      3'd3:    off_selected = {off_re_q[3], off_im_q[3]};
      3'd4:    off_selected = {off_re_q[4], off_im_q[4]};
      default: off_selected = {off_re_q[5], off_im_q[5]};
    endcase
  end

  always @(*) begin
    case (a_source)
      A_PAIR: begin
        a_re = {{4{pivot_q[{row[0], 1'b0}][19]}}, pivot_q[{row[0], 1'b0}]};
        a_im = {{4{pivot_q[{row[0], 1'b1}][19]}}, pivot_q[{row[0], 1'b1}]};
      end
      A_OFF: begin
        a_re = {{4{off_selected[39]}}, off_selected[39:20]};
        a_im = {{4{off_selected[19]}}, off_selected[19:0]};
      end
      A_PIVOT: begin
        a_re = {{4{pivot_q[a_index[1:0]][19]}}, pivot_q[a_index[1:0]]};
        a_im = 24'd0;
      end
      default: begin
        a_re = y_re_q[y_entry];
        a_im = y_im_q[y_entry];
      end
    endcase
  end

  always @(*) begin
    b_im = 24'd0;
    case (b_source)
      B_L: begin
        b_re = l_re_q[l_select];
        b_im = l_im_q[l_select];
      end
      B_MANTISSA: begin
        b_re = {8'd0, mantissa_selected};
      end
      B_UNIT14: begin
        b_re = 24'd16384;
      end
      B_UNIT15: begin
        b_re = 24'd32768;
      end
      default: begin
        b_re = 24'd1 << scale_selected;
      end
    endcase
  end

  // Right shift of the accumulator; the weight format takes w 2^15 down by
  // 16 - g - w_exp + 15, which is 0 to 32.
  reg  [5:0] shift;

  always @(*) begin
    case (shift_kind)
      SHIFT_L:      shift = 6'd17 + {exponent_selected[4], exponent_selected};
      SHIFT_Z:      shift = 6'd15 + {exponent_selected[4], exponent_selected};
      SHIFT_WEIGHT: shift = 6'd32 - {1'b0, scale_selected} - {2'd0, w_exp};
      default:      shift = fixed_shift;
    endcase
  end

  // ===========================================================================
  // Stage 1: operands
  // ===========================================================================

  reg         s1_valid_q;
  reg  [23:0] s1_a_re_q;
  reg  [23:0] s1_a_im_q;
  reg  [23:0] s1_b_re_q;
  reg  [23:0] s1_b_im_q;
  reg  [2:0]  s1_product_q;
  reg  [15:0] s1_result_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid_q   <= 1'b0;
      s1_a_re_q    <= 24'd0;
      s1_a_im_q    <= 24'd0;
      s1_b_re_q    <= 24'd0;
      s1_b_im_q    <= 24'd0;
      s1_product_q <= 3'd0;
      s1_result_q  <= 16'd0;
    end else if (adv) begin
      s1_valid_q   <= issue;
      s1_a_re_q    <= a_re;
      s1_a_im_q    <= a_im;
      s1_b_re_q    <= b_re;
      s1_b_im_q    <= b_im;
      s1_product_q <= {(product == 2'd0), subtract, conjugate};
      s1_result_q  <= {(product == product_last), shift, saturate, dest, dest_index, parity};
    end
  end

  // ===========================================================================
  // Stage 2: partial products, multiplier operand split at bit 12
  // ===========================================================================

  function [71:0] split_product;
    input [23:0] a;
    input [23:0] b;
    reg   [35:0] high;
    reg   [35:0] low;
    begin
      high          = $signed(a) * $signed(b[23:12]);
      low           = $signed(a) * $signed({1'b0, b[11:0]});
      split_product = {high, low};
    end
  endfunction

  reg         s2_valid_q;
  reg  [71:0] s2_rr_q;
  reg  [71:0] s2_ii_q;
  reg  [71:0] s2_ri_q;
  reg  [71:0] s2_ir_q;
  reg  [2:0]  s2_product_q;
  reg  [15:0] s2_result_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid_q   <= 1'b0;
      s2_rr_q      <= 72'd0;
      s2_ii_q      <= 72'd0;
      s2_ri_q      <= 72'd0;
      s2_ir_q      <= 72'd0;
      s2_product_q <= 3'd0;
      s2_result_q  <= 16'd0;
    end else if (adv) begin
      s2_valid_q   <= s1_valid_q;
      s2_rr_q      <= split_product(s1_a_re_q, s1_b_re_q);
      s2_ii_q      <= split_product(s1_a_im_q, s1_b_im_q);
      s2_ri_q      <= split_product(s1_a_re_q, s1_b_im_q);
      s2_ir_q      <= split_product(s1_a_im_q, s1_b_re_q);
      s2_product_q <= s1_product_q;
      s2_result_q  <= s1_result_q;
    end
  end

  // ===========================================================================
  // Stage 3: accumulate
  // ===========================================================================

  wire       s2_first;
  wire       s2_subtract;
  wire       s2_conjugate;
  wire [5:0] s2_shift;
  wire       negate_rr;
  wire       negate_ii;
  wire       negate_ri;
  wire       negate_ir;

  assign s2_first     = s2_product_q[2];
  assign s2_subtract  = s2_product_q[1];
  assign s2_conjugate = s2_product_q[0];
  assign s2_shift     = s2_result_q[14:9];

  assign negate_rr    = s2_subtract;
  assign negate_ii    = (s2_conjugate == s2_subtract);
  assign negate_ri    = (s2_conjugate != s2_subtract);
  assign negate_ir    = s2_subtract;

  // Both halves of a negated product are inverted, and 2 is added back
  function [ACC_WIDTH-1:0] product_rows;
    input [71:0] split;
    input        negate;
    reg   [ACC_WIDTH-1:0] high;
    reg   [ACC_WIDTH-1:0] low;
    begin
      high         = {{3{split[71]}}, split[71:36], 12'd0} ^ {ACC_WIDTH{negate}};
      low          = {{15{split[35]}}, split[35:0]} ^ {ACC_WIDTH{negate}};
      product_rows = high + low + {{(ACC_WIDTH-2){1'b0}}, negate, 1'b0};
    end
  endfunction

  // The rounding constant 2^(shift - 1) seeds the accumulator
  wire [ACC_WIDTH-1:0] round_constant;
  reg  [ACC_WIDTH-1:0] acc_re_q;
  reg  [ACC_WIDTH-1:0] acc_im_q;
  wire [ACC_WIDTH-1:0] base_re;
  wire [ACC_WIDTH-1:0] base_im;
  wire [ACC_WIDTH-1:0] acc_re_next;
  wire [ACC_WIDTH-1:0] acc_im_next;

  assign round_constant = (s2_shift == 6'd0) ? {ACC_WIDTH{1'b0}} : {{(ACC_WIDTH-1){1'b0}}, 1'b1} << (s2_shift - 6'd1);
  assign base_re        = s2_first ? round_constant : acc_re_q;
  assign base_im        = s2_first ? round_constant : acc_im_q;
  assign acc_re_next    = base_re + product_rows(s2_rr_q, negate_rr) + product_rows(s2_ii_q, negate_ii);
  assign acc_im_next    = base_im + product_rows(s2_ri_q, negate_ri) + product_rows(s2_ir_q, negate_ir);

  reg         s3_valid_q;
  reg  [15:0] s3_result_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid_q   <= 1'b0;
      acc_re_q     <= {ACC_WIDTH{1'b0}};
      acc_im_q     <= {ACC_WIDTH{1'b0}};
      s3_result_q  <= 16'd0;
    end else if (adv) begin
      s3_valid_q   <= s2_valid_q;
      s3_result_q  <= s2_result_q;
      if (s2_valid_q) begin
        acc_re_q <= acc_re_next;
        acc_im_q <= acc_im_next;
      end
    end
  end

  // ===========================================================================
  // Stage 4: shift, saturate and write back
  // ===========================================================================

  wire       s3_last;
  wire [5:0] s3_shift;
  wire [1:0] s3_saturate;
  wire [2:0] s3_dest;
  wire [2:0] s3_dest_index;
  wire       s3_parity;
  wire       result_write;

  assign s3_last       = s3_result_q[15];
  assign s3_shift      = s3_result_q[14:9];
  assign s3_saturate   = s3_result_q[8:7];
  assign s3_dest       = s3_result_q[6:4];
  assign s3_dest_index = s3_result_q[3:1];
  assign s3_parity     = s3_result_q[0];
  assign result_write  = adv && s3_valid_q && s3_last;

  // The shifted value fits in b bits when its bits from b - 1 up are all
  // copies of the sign.
  reg  [ACC_WIDTH-1:0] fit_mask;
  reg  [23:0]          limit_high;

  always @(*) begin
    case (s3_saturate)
      SAT16:   begin fit_mask = {{(ACC_WIDTH-15){1'b1}}, 15'd0}; limit_high = 24'h007FFF; end
      SAT19:   begin fit_mask = {{(ACC_WIDTH-18){1'b1}}, 18'd0}; limit_high = 24'h03FFFF; end
      SAT20:   begin fit_mask = {{(ACC_WIDTH-19){1'b1}}, 19'd0}; limit_high = 24'h07FFFF; end
      default: begin fit_mask = {{(ACC_WIDTH-23){1'b1}}, 23'd0}; limit_high = 24'h7FFFFF; end
    endcase
  end

  function [23:0] shift_saturate;
    input [ACC_WIDTH-1:0] value;
    input [5:0]           amount;
    input [ACC_WIDTH-1:0] mask;
    input [23:0]          high;
    reg   [ACC_WIDTH-1:0] shifted;
    reg                   overflow;
    begin
      shifted  = $signed(value) >>> amount;
      overflow = |((shifted ^ {ACC_WIDTH{shifted[ACC_WIDTH-1]}}) & mask);
      if (!overflow) begin
        shift_saturate = shifted[23:0];
      end else if (shifted[ACC_WIDTH-1]) begin
        shift_saturate = ~high;
      end else begin
        shift_saturate = high;
      end
    end
  endfunction

  wire [23:0] result_re;
  wire [23:0] result_im;

  assign result_re = shift_saturate(acc_re_q, s3_shift, fit_mask, limit_high);
  assign result_im = shift_saturate(acc_im_q, s3_shift, fit_mask, limit_high);

  // ===========================================================================
  // Pivot reciprocal
  // ===========================================================================

  wire pivot_start;

  assign pivot_start = result_write && ((s3_dest == D_PIVOT) || ((s3_dest == D_PAIR) && (s3_dest_index == 3'd0)));

  fde_recip u_recip (
    .clk      (clk),
    .rst_n    (rst_n),
    .adv      (adv),
    .start    (pivot_start),
    .index    (s3_dest_index[1:0]),
    .pivot    (result_re[19:0]),
    .pfloor   (pfloor),
    .mantissa (mantissa),
    .exponent (exponent)
  );

  // ===========================================================================
  // Storage write
  // ===========================================================================

  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_pivot
      wire pair_write;
      wire single_write;

      assign pair_write   = result_write && (s3_dest == D_PAIR) && (s3_dest_index[0] == entry[1]);
      assign single_write = result_write && (s3_dest == D_PIVOT) && (s3_dest_index[1:0] == entry);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pivot_q[entry] <= 20'd0;
        end else if (sum_write) begin
          pivot_q[entry] <= {sum_next[19*entry+18], sum_next[19*entry +: 19]};
        end else if (pair_write) begin
          pivot_q[entry] <= entry[0] ? result_im[19:0] : result_re[19:0];
        end else if (single_write) begin
          pivot_q[entry] <= result_re[19:0];
        end
      end

      assign sum[19*entry +: 19] = pivot_q[entry][18:0];
    end

    for (entry = 0; entry < 6; entry = entry + 1) begin : g_off
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          off_re_q[entry] <= 20'd0;
          off_im_q[entry] <= 20'd0;
        end else if (sum_write) begin
          off_re_q[entry] <= {sum_next[38*entry+94], sum_next[38*entry+76 +: 19]};
          off_im_q[entry] <= {sum_next[38*entry+113], sum_next[38*entry+95 +: 19]};
        end else if (result_write && (s3_dest == D_OFF) && (s3_dest_index == entry)) begin
          off_re_q[entry] <= result_re[19:0];
          off_im_q[entry] <= result_im[19:0];
        end
      end

      assign sum[38*entry+76 +: 19] = off_re_q[entry][18:0];
      assign sum[38*entry+95 +: 19] = off_im_q[entry][18:0];
    end

    for (entry = 0; entry < 9; entry = entry + 1) begin : g_l
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          l_re_q[entry] <= 24'd0;
          l_im_q[entry] <= 24'd0;
        end else if (result_write && (s3_dest == D_L) && (l_entry(s3_dest_index, s3_parity) == entry)) begin
          l_re_q[entry] <= result_re;
          l_im_q[entry] <= result_im;
        end
      end
    end

    for (entry = 0; entry < 2; entry = entry + 1) begin : g_scale
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          scale_q[entry] <= 5'd0;
        end else if (adv && young_valid && (phase_q == 7'd5) && (young_parity == entry)) begin
          scale_q[entry] <= scale;
        end
      end
    end
  endgenerate

  // ===========================================================================
  // Estimates and weights
  // ===========================================================================

  // Estimates read in the burst before FFT stage 8 wait here for their
  // slots; the buffer shifts toward entry 0 on every push and every pop.
  reg  [127:0] burst_q [0:3];
  wire         estimate_load;
  wire         burst_pop;
  wire         burst_shift;
  wire [127:0] estimate;

  assign estimate_load = adv && young_valid && (phase_q == 7'd7);
  assign burst_pop     = estimate_load && moved;
  assign burst_shift   = (adv && est_push) || burst_pop;
  assign estimate      = moved ? burst_q[0] : est_data;

  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_burst
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          burst_q[entry] <= 128'd0;
        end else if (burst_shift) begin
          burst_q[entry] <= (entry == 3) ? est_data : burst_q[(entry + 1) % 4];
        end
      end
    end

    for (entry = 0; entry < 8; entry = entry + 1) begin : g_y
      wire [31:0] h;

      assign h = estimate[32*(entry%4) +: 32];

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          y_re_q[entry] <= 24'd0;
          y_im_q[entry] <= 24'd0;
        end else if (estimate_load && (young_parity == entry[2])) begin
          y_re_q[entry] <= {{8{h[31]}}, h[31:16]};
          y_im_q[entry] <= {{8{h[15]}}, h[15:0]};
        end else if (result_write && (s3_dest == D_Y) && ({s3_parity, s3_dest_index[1:0]} == entry)) begin
          y_re_q[entry] <= result_re;
          y_im_q[entry] <= result_im;
        end
      end
    end

    // Bin j - 2 shares its parity with the current slot; its W sits in y
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_weight
      wire [2:0] weight_entry;

      assign weight_entry = {young_parity, entry[1:0]};
      assign write_data[32*entry +: 32] = {y_re_q[weight_entry][15:0], y_im_q[weight_entry][15:0]};
    end
  endgenerate

  // ===========================================================================
  // Assertions
  // ===========================================================================

  always @(posedge clk) begin
    if (adv) begin
      assert (!(op_start && op_busy_q));
      assert (!(sum_write && result_write && (s3_dest <= D_PIVOT)));
      assert (!(estimate_load && result_write && (s3_dest == D_Y)));
    end
  end

endmodule
