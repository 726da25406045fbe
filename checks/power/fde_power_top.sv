// ===========================================================================
// fde_power_top.sv  Activity window around the top testbench
// ===========================================================================

`timescale 1ns / 1ps

module fde_power_top;

  fde_top_tb bench ();

  // Window settings
  string  state         = "";
  string  dump_file     = "";
  longint first_cycle   = 0;
  longint window_cycles = 0;
  longint start_ps      = 0;
  int     hold_scan_en  = 0;

  // Bench state at the window start
  longint  start_blocks = 0;
  int      start_errors = 0;
  bit      start_idle   = 1'b0;
  bit      window_ok    = 1'b1;
  realtime last_rise    = 0.0;
  realtime rise_offset  = 0.0;

  // Last rising core edge
  always @(posedge bench.clk_core)
    last_rise = $realtime;

  // The idle phase of the bench: pilot disarmed and no output allowed
  function automatic bit bench_idle();
    return bench.pil_low_check && bench.no_out_check;
  endfunction

  task automatic window_fault(input string text);
    window_ok = 1'b0;
    $display("POWER FAULT %s", text);
  endtask

  initial begin : window
    if (!$value$plusargs("power_state=%s", state)
        || !$value$plusargs("power_dump=%s", dump_file)
        || !$value$plusargs("power_first_cycle=%d", first_cycle)
        || !$value$plusargs("power_cycles=%d", window_cycles)
        || !$value$plusargs("power_start_ps=%d", start_ps)) begin
      $display("POWER FAULT window plusargs missing");
      $finish(0);
    end
    void'($value$plusargs("power_hold_scan_en=%d", hold_scan_en));

    // Window start, in the low phase of the core clock after the rising
    // edge that begins its first cycle
    #(start_ps * 1ps);
    if (bench.core_cycle != first_cycle || bench.clk_core !== 1'b0)
      window_fault($sformatf("window start at %0d ps falls in core cycle %0d, clock %b, expected cycle %0d in its low phase",
                             start_ps, bench.core_cycle, bench.clk_core, first_cycle));
    if (bench.finished)
      window_fault("the bench finished before the window");
    rise_offset  = $realtime - last_rise;
    start_blocks = bench.blocks_done;
    start_errors = bench.errors;
    start_idle   = bench_idle();
    if (state == "idle" && !start_idle)
      window_fault("the bench is not in its idle phase at the window start");
    if (state == "workload" && start_blocks < 1)
      window_fault("no block out before the window start");

    // Clock gates held open by the scan enable, for the bad-input run
    if (hold_scan_en != 0) begin
      force bench.scan_en = 1'b1;
      $display("POWER NOTE scan_en held high over the window");
    end

    // Nets of the top and of the four branches, without the cells' insides
    $dumpfile(dump_file);
    $dumpvars(1, bench.dut);
    $dumpvars(1, bench.dut.u_branch0);
    $dumpvars(1, bench.dut.u_branch1);
    $dumpvars(1, bench.dut.u_branch2);
    $dumpvars(1, bench.dut.u_branch3);

    // Window end at the same phase of the core clock
    wait (bench.core_cycle == first_cycle + window_cycles);
    #(rise_offset);
    $dumpflush;
    if (bench.core_cycle != first_cycle + window_cycles || bench.clk_core !== 1'b0)
      window_fault($sformatf("window end falls in core cycle %0d, clock %b", bench.core_cycle, bench.clk_core));
    if (state == "idle" && !(start_idle && bench_idle()))
      window_fault("the bench left its idle phase inside the window");
    if (bench.errors != 0)
      window_fault($sformatf("the bench counted %0d errors up to the window end", bench.errors));
    if (bench.finished)
      window_fault("the bench finished inside the window");

    $display("POWER WINDOW %s first %0d cycles %0d start_ps %0d end_ps %0d blocks %0d errors %0d scan_en %0d %s",
             state, first_cycle, window_cycles, start_ps, longint'($realtime / 1ps), bench.blocks_done - start_blocks,
             bench.errors - start_errors, hold_scan_en, window_ok ? "OK" : "FAULT");
    $finish(0);
  end

endmodule
