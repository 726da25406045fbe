// ===========================================================================
// fde_mbist.v  March C- memory self-test controller of one level
// ===========================================================================

module fde_mbist #(
  parameter MEMORIES  = 3,
  parameter TOP_LEVEL = 1
) (
  input                 clk,
  input                 rst_n,
  input                 scan_en,

  // start request
  input                 start,
  input                 check,
  input                 allow,
  output                refused,
  output                hold,

  // levels below
  output                level_start,
  output                level_check,
  input                 levels_busy,

  // operation to the memories, background and value a cycle ahead
  output                bist_clk,
  output                bist_en,
  output                clear,
  output                write,
  output                read,
  output [7:0]          addr,
  output [2:0]          background,
  output                value,

  // compare, in the cycle of the read data
  output                compare,
  input  [MEMORIES-1:0] port_fail,

  // status
  output                busy,
  output                zero_start,
  output                running,
  output                done,
  output                check_last,
  output [MEMORIES-1:0] fail
);

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam [2:0] BACKGROUND_LAST = 3'd6;
  localparam [2:0] ELEMENT_LAST    = 3'd5;

  // ===========================================================================
  // Request
  // ===========================================================================

  reg  active_q;
  reg  zero_q;

  wire level_running;
  wire accept;

  // The hold lasts until the zeroing pass has started, so that init_done
  // cannot rise in between
  assign accept  = start && allow && !active_q && !level_running;
  assign refused = start && !accept;
  assign hold    = accept || active_q || zero_q;

  // ===========================================================================
  // Test window, port select and clock gate (ungated clock)
  // ===========================================================================

  // The window (active_q) holds off every functional access of the level's
  // memories. The select is requested 32 core cycles after the window
  // opens, and the window closes 32 core cycles after the select is
  // released. Each wait is longer than four radio cycles: up to three for
  // the synchronized stop of the buffer writes, and the one cycle without
  // access that the macro needs around a change of its select. One count
  // serves both waits, and the zeroing pass starts after the window.
  reg  [4:0] guard_q;
  reg        bist_en_q;
  reg        gate_en_q;
  reg        launch_q;
  reg        launched_q;
  reg        check_q;
  reg        finished_q;

  wire guard_end;
  wire request;
  wire window_end;
  wire gate_open;
  wire gate_close;
  wire select_release;

  // launched_q is set from the launch on. It tells the wait before the
  // test from the wait after it, and the gate's opening from the select's
  // release.
  assign guard_end      = active_q && !bist_en_q && (guard_q == 5'd31);
  assign request        = guard_end && !launched_q;
  assign window_end     = guard_end && launched_q;
  assign gate_open      = bist_en_q && !gate_en_q && !launched_q;
  assign gate_close     = gate_en_q && finished_q && !launch_q;
  assign select_release = bist_en_q && !gate_en_q && launched_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q   <= 1'b0;
      guard_q    <= 5'd0;
      bist_en_q  <= 1'b0;
      gate_en_q  <= 1'b0;
      launch_q   <= 1'b0;
      launched_q <= 1'b0;
      zero_q     <= 1'b0;
      check_q    <= 1'b0;
    end else begin
      if (accept) begin
        active_q <= 1'b1;
        check_q  <= check;
      end else if (window_end) begin
        active_q <= 1'b0;
      end

      // wraps to 0 at the end of each wait
      if (active_q && !bist_en_q) begin
        guard_q <= guard_q + 5'd1;
      end

      if (request) begin
        bist_en_q <= 1'b1;
      end else if (select_release) begin
        bist_en_q <= 1'b0;
      end

      if (gate_open) begin
        gate_en_q <= 1'b1;
      end else if (gate_close) begin
        gate_en_q <= 1'b0;
      end

      if (accept) begin
        launched_q <= 1'b0;
      end else if (launch_q) begin
        launched_q <= 1'b1;
      end

      launch_q <= gate_open;
      zero_q   <= window_end;
    end
  end

  // The select reaches the macros through a latch that is open while clk is
  // low. Each macro port takes its clock from the selected port, so a select
  // that changed in the high phase of clk would cut a clock pulse short or
  // give the port an extra rising edge. The gate opens a cycle after the
  // select and closes a cycle before its release, so the test clock is
  // stopped at both changes. A core reset clears the select behind the
  // latch, which keeps the latch's enable a plain clock pin.
  reg select_latch;

  /* verilator lint_off LATCH */
  always @(*) begin
    if (!clk) begin
      select_latch = bist_en_q;
    end
  end
  /* verilator lint_on LATCH */

  wire gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en_q),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // ===========================================================================
  // March sequence (test clock)
  // ===========================================================================

  // Elements per background: M0 up(w0), M1 up(r0,w1), M2 up(r1,w0),
  // M3 down(r0,w1), M4 down(r1,w0), M5 up(r0). One operation a cycle.
  reg        issue_q;
  reg  [2:0] background_q;
  reg  [2:0] element_q;
  reg  [7:0] count_q;
  reg        second_q;
  reg        read_q;

  wire       single     = (element_q == 3'd0) || (element_q == ELEMENT_LAST);
  wire       word_last  = single || second_q;
  wire       count_last = (count_q == 8'hFF);
  wire       last_op    = issue_q && word_last && count_last &&
                          (element_q == ELEMENT_LAST) && (background_q == BACKGROUND_LAST);

  // The launch pulse reaches the first edge of the test clock. The last
  // operation is a read: once nothing is issued or read, its compare has
  // reached the compare units' mismatch registers, and the gate lets one
  // more edge through, at which the fail bits take it.
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      issue_q      <= 1'b0;
      background_q <= 3'd0;
      element_q    <= 3'd0;
      count_q      <= 8'd0;
      second_q     <= 1'b0;
      finished_q   <= 1'b0;
    end else if (launch_q) begin
      issue_q      <= 1'b1;
      background_q <= 3'd0;
      element_q    <= 3'd0;
      count_q      <= 8'd0;
      second_q     <= 1'b0;
      finished_q   <= 1'b0;
    end else begin
      finished_q <= !issue_q && !read_q;

      if (issue_q) begin
        if (!word_last) begin
          second_q <= 1'b1;
        end else begin
          second_q <= 1'b0;
          count_q  <= count_q + 8'd1;
          if (count_last && (element_q == ELEMENT_LAST)) begin
            element_q    <= 3'd0;
            background_q <= background_q + 3'd1;
          end else if (count_last) begin
            element_q <= element_q + 3'd1;
          end
        end
        if (last_op) begin
          issue_q <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Operation and compare (test clock)
  // ===========================================================================

  // These registers drive the macros' test ports. A two-operation element
  // reads its value and writes the complement, and M2 and M4 read ones.
  // The value picks the background or its complement, as written by a
  // write or expected by a read. A compare check inverts the value
  // expected by every read of M5 in background 0.
  wire       descending = (element_q == 3'd3) || (element_q == 3'd4);
  wire       read_ones  = (element_q == 3'd2) || (element_q == 3'd4);
  wire       op_read    = issue_q && (element_q != 3'd0) && !second_q;
  wire       op_write   = issue_q && ((element_q == 3'd0) || second_q);
  wire       op_invert  = check_q && (element_q == ELEMENT_LAST) && (background_q == 3'd0);

  reg        write_q;
  reg  [7:0] addr_q;

  // The read data leave the macro one edge after the read, so the compare
  // follows the operation by one cycle
  reg        compare_q;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_q   <= 1'b0;
      read_q    <= 1'b0;
      addr_q    <= 8'd0;
      compare_q <= 1'b0;
    end else begin
      write_q   <= op_write;
      read_q    <= op_read;
      addr_q    <= descending ? ~count_q : count_q;
      compare_q <= read_q;
    end
  end

  // Each compare unit registers the background and value of the operation
  // itself, so that every memory expands its own words beside it. From
  // shared registers, synthesis merged the expansion into two 64-bit buses
  // that crossed the top's memory stacks.
  wire op_value = second_q ? !read_ones : (read_ones ^ op_invert);

  // The launch clears the compare units at the first edge of the test clock
  assign bist_clk           = gclk;
  assign bist_en            = select_latch & rst_n;
  assign clear              = launch_q;
  assign write              = write_q;
  assign read               = read_q;
  assign addr               = addr_q;
  assign background         = background_q;
  assign value              = op_value;
  assign compare            = compare_q;

  // ===========================================================================
  // Results (ungated clock)
  // ===========================================================================

  // Only the top's controller keeps results and starts the levels below. A
  // branch reports its window and its compare units' own fail bits, and
  // builds none of these registers.
  generate
    if (TOP_LEVEL) begin : g_results
      reg                 level_start_q;
      reg  [2:0]          collect_wait_q;
      reg                 collect_q;
      reg                 running_q;
      reg                 done_q;
      reg  [MEMORIES-1:0] fail_q;

      wire                running_next;

      assign running_next = accept || (running_q && (active_q || levels_busy));

      // The fail bits are taken from the fifth cycle after the launch. By
      // then the launch has cleared this level's compare units, and the
      // branches' compare units, which launch two cycles later, and the
      // registered copies of the branches' fail bits.
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          level_start_q  <= 1'b0;
          collect_wait_q <= 3'd0;
          collect_q      <= 1'b0;
          running_q      <= 1'b0;
          done_q         <= 1'b0;
          fail_q         <= {MEMORIES{1'b0}};
        end else begin
          level_start_q  <= accept;
          collect_wait_q <= {collect_wait_q[1:0], launch_q};

          if (accept) begin
            collect_q <= 1'b0;
          end else if (collect_wait_q[2]) begin
            collect_q <= 1'b1;
          end

          if (accept) begin
            fail_q <= {MEMORIES{1'b0}};
          end else if (collect_q) begin
            fail_q <= port_fail;
          end

          running_q <= running_next;

          if (accept) begin
            done_q <= 1'b0;
          end else if (running_q && !running_next) begin
            done_q <= 1'b1;
          end
        end
      end

      assign level_running = running_q;
      assign level_start   = level_start_q;
      assign running       = running_q;
      assign done          = done_q;
      assign fail          = fail_q;
    end else begin : g_ports_only
      // No level below
      wire unused_levels_busy;

      assign unused_levels_busy = levels_busy;

      assign level_running = 1'b0;
      assign level_start   = 1'b0;
      assign running       = 1'b0;
      assign done          = 1'b0;
      assign fail          = port_fail;
    end
  endgenerate

  // The check is held from the accepted start to the next, so it goes to
  // the levels below as it is
  assign busy        = active_q;
  assign zero_start  = zero_q;
  assign check_last  = check_q;
  assign level_check = check_q;

endmodule
