// ===========================================================================
// tb_fde_outq.sv  Product path bench, order and port latency
// ===========================================================================

`timescale 1ns / 1ps

module tb_fde_outq;

  // ===========================================================================
  // Schedule constants, advance cycles from the block start
  // ===========================================================================

  localparam int POP_FIRST    = 2149;
  localparam int POP_LAST     = 4189;
  localparam int COMMIT_FIRST = 2157;
  localparam int COMMIT_LAST  = 4197;
  localparam int WINDOW_FIRST = 2152;
  localparam int BLOCK_DONE   = 4472;

  // Output register plus four entries
  localparam int OUT_DEPTH    = 5;

  // The bin must be at the port in cycle P + 3, where P is the cycle with
  // prod_valid high, whenever out_ready was high in P - 4 to P + 3.
  localparam int PORT_CYCLE   = 3;
  localparam int READY_FIRST  = -4;

  // ===========================================================================
  // Clock and reset
  // ===========================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b1;

  always #3.6169 clk = ~clk;

  // ===========================================================================
  // Combiner and output queue, connected as in the top
  // ===========================================================================

  logic         window;
  logic [3:0]   prod_valid;
  logic [127:0] prod_word;
  logic         out_ready;

  logic         window_in;
  logic [3:0]   prod_valid_in;
  logic [127:0] prod_word_in;
  logic         out_ready_in;

  wire          sum_valid;
  wire  [35:0]  sum_data;
  wire  [7:0]   sum_bin;
  wire          out_valid;
  wire  [35:0]  out_data;
  wire  [7:0]   out_bin;
  wire  [2:0]   out_count;

  fde_combine u_combine (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .window     (window_in),
    .prod_valid (prod_valid_in),
    .prod_word  (prod_word_in),
    .sum_valid  (sum_valid),
    .sum_data   (sum_data),
    .sum_bin    (sum_bin)
  );

  fde_outq u_outq (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .window    (window_in),
    .in_valid  (sum_valid),
    .in_data   (sum_data),
    .in_bin    (sum_bin),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_bin   (out_bin),
    .out_ready (out_ready_in),
    .count     (out_count)
  );

  // ===========================================================================
  // Falling-edge copies
  // ===========================================================================

  // The bench's registers change at the rising edge. The device sees them,
  // and the bench sees the device's outputs, through copies taken at the
  // falling edge, so that no result depends on the order in which a
  // simulator runs the processes of the gated and the free clock.
  logic         sum_valid_seen;
  logic         out_valid_seen;
  logic [35:0]  out_data_seen;
  logic [7:0]   out_bin_seen;
  logic [2:0]   out_count_seen;

  always @(negedge clk) begin
    window_in      <= window;
    prod_valid_in  <= prod_valid;
    prod_word_in   <= prod_word;
    out_ready_in   <= out_ready;
    sum_valid_seen <= sum_valid;
    out_valid_seen <= out_valid;
    out_data_seen  <= out_data;
    out_bin_seen   <= out_bin;
    out_count_seen <= out_count;
  end

  // ===========================================================================
  // Run settings
  // ===========================================================================

  // +seed=N and +blocks=N, read before the first clock edge
  int seed   = 1;
  int blocks = 0;

  // ===========================================================================
  // Sequencer model state
  // ===========================================================================

  logic        plan_running;
  int          plan_cycle;
  int          gap_left;
  int          pilot_wait;
  int          blocks_started;
  int          blocks_done;
  logic        commit_early;
  logic        commit_late;
  logic [2:0]  pending_bins;
  int          room_holds;
  int          pilot_holds;

  // ===========================================================================
  // Random draws, all in one process so that +seed fixes the run
  // ===========================================================================

  // Draws are made at the falling edge and taken by registers at the
  // rising edge.
  logic [127:0] word_draw;
  int           pilot_draw;
  int           gap_draw;
  logic         ready_draw;
  logic         draining;

  int           ready_left;
  int           ready_mode;
  int           ready_percent;
  int           tail_block = -1;

  function automatic logic [15:0] product_part();
    int choice;
    choice = $urandom_range(15);
    case (choice)
      0:       return 16'h8000;
      1:       return 16'h7FFF;
      2:       return 16'hFFFF;
      3:       return 16'h0000;
      default: return 16'($urandom);
    endcase
  endfunction

  // Pilot waits: mostly none, some short, a few that starve the MAC pass
  function automatic int pilot_wait_draw();
    int choice;
    choice = $urandom_range(999);
    if (choice < 900) begin
      return 0;
    end else if (choice < 970) begin
      return $urandom_range(8, 1);
    end else if (choice < 995) begin
      return $urandom_range(40, 9);
    end
    return $urandom_range(150, 41);
  endfunction

  // Ready segments: held high, short stalls, long stalls that fill the
  // queue, and random toggling at a random duty
  task automatic next_ready_segment();
    int choice;
    choice = $urandom_range(99);
    if (choice < 25) begin
      ready_mode = 1;
      ready_left = $urandom_range(1200, 100);
    end else if (choice < 40) begin
      ready_mode = 0;
      ready_left = $urandom_range(12, 1);
    end else if (choice < 55) begin
      ready_mode = 0;
      ready_left = $urandom_range(1000, 13);
    end else begin
      ready_mode    = 2;
      ready_left    = $urandom_range(800, 50);
      ready_percent = $urandom_range(95, 5);
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("blocks=%d", blocks)) begin
      blocks = 40;
    end
    void'($urandom(seed));
    draining   = 1'b0;
    ready_left = 0;
    ready_draw = 1'b0;
    forever begin
      @(negedge clk);
      for (int part = 0; part < 8; part++) begin
        word_draw[16 * part +: 16] = product_part();
      end
      pilot_draw = pilot_wait_draw();
      gap_draw   = $urandom_range(140, 1);
      if (draining) begin
        ready_draw = 1'b1;
      end else begin
        if (ready_left == 0) begin
          next_ready_segment();
        end

        // A third of the blocks stall near their last commit for longer
        // than the window lasts, so that bins leave with the window low.
        if (plan_running && plan_cycle == COMMIT_LAST - 16 && tail_block != blocks_started) begin
          tail_block = blocks_started;
          if ($urandom_range(2) == 0) begin
            ready_mode = 0;
            ready_left = $urandom_range(900, 400);
          end
        end
        ready_left = ready_left - 1;
        case (ready_mode)
          0:       ready_draw = 1'b0;
          1:       ready_draw = 1'b1;
          default: ready_draw = ($urandom_range(99) < ready_percent);
        endcase
      end
    end
  end

  // Ready register of the receiver
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_ready <= 1'b0;
    end else begin
      out_ready <= ready_draw;
    end
  end

  // ===========================================================================
  // Sequencer model: plan stage, room check, product commit
  // ===========================================================================

  // The model plans advance cycle c in clock cycle T. A commit at T loads
  // the product registers at the end of T + 2, so prod_valid is high in T + 3.
  wire         phase_pop;
  wire         in_pop;
  wire         in_commit;
  wire         room_ready;
  wire         hold_pilot;
  wire         hold_room;
  wire         advance;
  wire         plan_commit;
  wire         next_pop;

  assign phase_pop   = (plan_cycle % 8) == (POP_FIRST % 8);
  assign in_pop      = plan_running && phase_pop && (plan_cycle >= POP_FIRST) && (plan_cycle <= POP_LAST);
  assign in_commit   = plan_running && phase_pop && (plan_cycle >= COMMIT_FIRST) && (plan_cycle <= COMMIT_LAST);
  assign room_ready  = (int'(out_count_seen) + int'(pending_bins)) < OUT_DEPTH;
  assign hold_pilot  = in_pop && (pilot_wait != 0);
  assign hold_room   = in_commit && !room_ready;
  assign advance     = plan_running && !hold_pilot && !hold_room;
  assign plan_commit = advance && in_commit;
  assign next_pop    = ((plan_cycle + 1) % 8 == POP_FIRST % 8) && (plan_cycle + 1 >= POP_FIRST) && (plan_cycle + 1 <= POP_LAST);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_running   <= 1'b0;
      plan_cycle     <= 0;
      gap_left       <= 20;
      pilot_wait     <= 0;
      blocks_started <= 0;
      blocks_done    <= 0;
      room_holds     <= 0;
      pilot_holds    <= 0;
    end else if (!plan_running) begin
      if (gap_left > 0) begin
        gap_left <= gap_left - 1;
      end else if (blocks_started < blocks) begin
        plan_running   <= 1'b1;
        plan_cycle     <= 1;
        blocks_started <= blocks_started + 1;
      end
    end else begin
      if (hold_room) begin
        room_holds <= room_holds + 1;
      end
      if (hold_pilot) begin
        pilot_holds <= pilot_holds + 1;
        pilot_wait  <= pilot_wait - 1;
      end
      if (advance) begin
        plan_cycle <= plan_cycle + 1;
        if (next_pop) begin
          pilot_wait <= pilot_draw;
        end
        if (plan_cycle == BLOCK_DONE) begin
          plan_running <= 1'b0;
          gap_left     <= gap_draw;
          blocks_done  <= blocks_done + 1;
        end
      end
    end
  end

  // Product window, registered as in the sequencer
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 1'b0;
    end else begin
      window <= plan_running && (plan_cycle >= WINDOW_FIRST);
    end
  end

  // Branch product registers, all four loaded together
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_early <= 1'b0;
      commit_late  <= 1'b0;
      prod_valid   <= 4'h0;
      prod_word    <= 128'd0;
    end else begin
      commit_early <= plan_commit;
      commit_late  <= commit_early;
      prod_valid   <= {4{commit_late}};
      if (commit_late) begin
        prod_word <= word_draw;
      end
    end
  end

  // Bins committed and not yet at the queue input
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_bins <= 3'd0;
    end else if (plan_commit && !sum_valid_seen) begin
      pending_bins <= pending_bins + 3'd1;
    end else if (!plan_commit && sum_valid_seen) begin
      pending_bins <= pending_bins - 3'd1;
    end
  end

  // ===========================================================================
  // Reference queue
  // ===========================================================================

  typedef struct packed {
    int          load;
    logic [7:0]  bin;
    logic [35:0] data;
    logic        offered;
  } bin_entry_t;

  bin_entry_t expected [$];
  bin_entry_t latency_due [$];

  // Four-way sum of the sign-extended 16-bit parts, 18-bit I and Q
  function automatic logic [35:0] four_way_sum(logic [127:0] word);
    int sum_real;
    int sum_imag;
    sum_real = 0;
    sum_imag = 0;
    for (int branch = 0; branch < 4; branch++) begin
      sum_real += int'($signed(word[32 * branch + 16 +: 16]));
      sum_imag += int'($signed(word[32 * branch +: 16]));
    end
    return {18'(sum_real), 18'(sum_imag)};
  endfunction

  // ===========================================================================
  // Checks
  // ===========================================================================

  int         cycle            = 0;
  int         last_ready_low   = 0;
  logic [7:0] ready_history    = 8'd0;
  int         errors           = 0;
  int         products         = 0;
  int         transfers        = 0;
  int         latency_checks   = 0;
  int         held_bins        = 0;
  int         max_latency_held = -1;
  int         max_latency      = -1;
  int         window_low_bins  = 0;
  int         tight_bins       = 0;
  int         tight_misses     = 0;
  int         next_bin         = 0;

  // Latency classes 3, 4, 5 to 8, 9 to 16, 17 to 64, over 64
  int latency_class [0:5];

  // Errors by kind: latency, order and data, queue count, other. Each kind
  // prints its first ten, and the run goes on to its summary.
  localparam int LATENCY_ERROR = 0;
  localparam int ORDER_ERROR   = 1;
  localparam int COUNT_ERROR   = 2;
  localparam int OTHER_ERROR   = 3;

  int kind_errors [0:3] = '{0, 0, 0, 0};

  task automatic report_error(int kind, string message);
    errors++;
    kind_errors[kind]++;
    if (kind_errors[kind] <= 10) begin
      $error("%s", message);
    end
  endtask

  initial begin
    for (int index = 0; index < 6; index++) begin
      latency_class[index] = 0;
    end
  end

  function automatic int class_of(int latency);
    if (latency <= 3) begin
      return 0;
    end else if (latency == 4) begin
      return 1;
    end else if (latency <= 8) begin
      return 2;
    end else if (latency <= 16) begin
      return 3;
    end else if (latency <= 64) begin
      return 4;
    end
    return 5;
  endfunction

  always @(posedge clk) begin
    bin_entry_t entry;
    int         latency;
    int         queued;
    logic       at_port;

    if (rst_n) begin
      if (!out_ready) begin
        last_ready_low = cycle;
      end
      ready_history = {ready_history[6:0], out_ready};

      // no unknown control output
      assert (!$isunknown({out_valid_seen, out_bin_seen, out_count_seen, sum_valid_seen})) else begin
        report_error(OTHER_ERROR, $sformatf("unknown output in cycle %0d", cycle));
      end

      // product loaded, four branches together
      if (prod_valid == 4'hF) begin
        entry.load    = cycle;
        entry.bin     = 8'(next_bin);
        entry.data    = four_way_sum(prod_word);
        entry.offered = 1'b0;
        expected.push_back(entry);
        latency_due.push_back(entry);
        next_bin = next_bin + 1;
        products++;
      end

      // queue count: every bin from cycle P + 3 on until taken
      queued = 0;
      foreach (expected[index]) begin
        if (expected[index].load + PORT_CYCLE <= cycle) begin
          queued++;
        end
      end
      assert (int'(out_count_seen) == queued) else begin
        report_error(COUNT_ERROR, $sformatf("queue count %0d in cycle %0d, expected %0d", out_count_seen, cycle,
                                            queued));
      end

      // R3: with out_ready high in P - 4 to P + 3 the bin is at the port in
      // P + 3. The history holds cycles P - 4 (bit 7) to P + 3 (bit 0).
      if (latency_due.size() != 0 && latency_due[0].load + PORT_CYCLE == cycle) begin
        entry   = latency_due.pop_front();
        at_port = out_valid_seen && out_bin_seen == entry.bin && expected.size() != 0 && expected[0].load == entry.load;

        // The room check leaves at most four bins in P - 3, so out_ready in
        // P - 3 to P + 2 is enough. Counted here, not asserted.
        if (ready_history[6:1] == 6'h3F) begin
          tight_bins++;
          tight_misses += at_port ? 0 : 1;
        end

        if (ready_history == 8'hFF) begin
          latency_checks++;
          assert (at_port) else begin
            report_error(LATENCY_ERROR, $sformatf(
              "LATENCY bin %0d loaded in cycle %0d is not at the port in cycle %0d with out_ready held",
              entry.bin, entry.load, cycle));
          end
        end
      end

      // port contents: the oldest bin not yet taken
      if (out_valid_seen) begin
        if (expected.size() == 0) begin
          report_error(ORDER_ERROR, $sformatf("out_valid in cycle %0d with no bin expected", cycle));
        end else begin
          assert (out_bin_seen == expected[0].bin && out_data_seen == expected[0].data) else begin
            report_error(ORDER_ERROR, $sformatf("cycle %0d: bin %0d data %h, expected bin %0d data %h", cycle,
                                                out_bin_seen, out_data_seen, expected[0].bin, expected[0].data));
          end
          if (!expected[0].offered) begin
            expected[0].offered = 1'b1;
            latency = cycle - expected[0].load;
            latency_class[class_of(latency)]++;
            if (latency > max_latency) begin
              max_latency = latency;
            end
            if (last_ready_low < expected[0].load + READY_FIRST) begin
              held_bins++;
              if (latency > max_latency_held) begin
                max_latency_held = latency;
              end
            end
          end
          if (out_ready) begin
            void'(expected.pop_front());
            transfers++;
            window_low_bins += window ? 0 : 1;
          end
        end
      end
    end
    cycle++;
  end

  // ===========================================================================
  // Run and summary
  // ===========================================================================

  initial begin
    int drain_cycles;

    #1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    wait (blocks_done == blocks);
    draining = 1'b1;
    drain_cycles = 0;
    while ((expected.size() != 0 || out_valid_seen) && drain_cycles < 1000) begin
      @(posedge clk);
      drain_cycles++;
    end
    repeat (10) @(posedge clk);

    if (expected.size() != 0 || transfers != products || products != blocks * 256) begin
      report_error(ORDER_ERROR, $sformatf("%0d products, %0d bins taken, %0d still expected", products, transfers,
                                          expected.size()));
    end
    if (latency_checks == 0 || room_holds == 0 || max_latency <= PORT_CYCLE) begin
      report_error(OTHER_ERROR, $sformatf("stimulus too weak: %0d latency checks, %0d room holds, largest latency %0d",
                                          latency_checks, room_holds, max_latency));
    end

    $display("outq bench: seed %0d, %0d blocks, %0d cycles, %0d products, %0d bins taken", seed, blocks, cycle,
             products, transfers);
    $display("outq bench: %0d latency checks, %0d room holds, %0d pilot holds, %0d bins taken with the window low",
             latency_checks, room_holds, pilot_holds, window_low_bins);
    $display("outq bench: latency from prod_valid to the port %0d with out_ready held (%0d bins), %0d overall",
             max_latency_held, held_bins, max_latency);
    $display("outq bench: %0d bins with out_ready high in P - 3 to P + 2, %0d of them not at the port in P + 3",
             tight_bins, tight_misses);
    $display("outq bench: bins by latency 3: %0d, 4: %0d, 5 to 8: %0d, 9 to 16: %0d, 17 to 64: %0d, over 64: %0d",
             latency_class[0], latency_class[1], latency_class[2], latency_class[3], latency_class[4],
             latency_class[5]);
    if (errors != 0) begin
      $fatal(1, "FAIL outq: %0d latency, %0d order or data, %0d queue count, %0d other errors",
             kind_errors[LATENCY_ERROR], kind_errors[ORDER_ERROR], kind_errors[COUNT_ERROR], kind_errors[OTHER_ERROR]);
    end
    $display("PASS outq: %0d products, %0d latency checks, latency %0d with out_ready held, %0d overall", products,
             latency_checks, max_latency_held, max_latency);
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    wait (blocks > 0);
    #(64'd60000 * blocks * 7.2338);
    $fatal(1, "FAIL outq: time-out after %0d blocks", blocks_done);
  end

endmodule
