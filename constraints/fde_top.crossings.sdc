# ===========================================================================
# fde_top.crossings.sdc  Clock-domain crossings of the top
# ===========================================================================

# Every crossing is bounded by its own delay, without clock latency, and
# has no hold check between the unrelated clocks. Both modes read this.
# Each bound is one core period, the shortest of the three clocks.
set crossing_delay 7.2

# ---------------------------------------------------------------------------
# clk_radio to clk_core
# ---------------------------------------------------------------------------

# Capture enable, seen by the sequencer as "radio running"
set capture_enable [get_cells cap_en_q*]
set capture_sync   [get_pins u_radio_sync.sync_meta*/D]

# Single bit into its synchronizer
set_max_delay -ignore_clock_latency $crossing_delay -from $capture_enable -to $capture_sync
# Single bit, no hold check across the crossing
set_false_path -hold -from $capture_enable -to $capture_sync

# ---------------------------------------------------------------------------
# clk_reg to clk_core: register request
# ---------------------------------------------------------------------------

# Four-phase request into its synchronizer
set request      [get_cells u_regs.req_q*]
set request_sync [get_pins u_regs.u_req_sync.sync_meta*/D]

# Single bit into its synchronizer
set_max_delay -ignore_clock_latency $crossing_delay -from $request -to $request_sync
# Single bit, no hold check across the crossing
set_false_path -hold -from $request -to $request_sync

# Held request: write flag, address and data load with the request and
# hold until the acknowledge returns. The core reads them only after the
# synchronized request, two core cycles later at the least.
set request_hold [get_cells {u_regs.write_hold_q* u_regs.addr_hold_q* u_regs.wdata_hold_q*}]

# Held data reaches the core registers within one core period
set_max_delay -ignore_clock_latency $crossing_delay -from $request_hold -to [get_clocks clk_core]
# Held data, no hold check across the crossing
set_false_path -hold -from $request_hold -to [get_clocks clk_core]

# ---------------------------------------------------------------------------
# clk_core to clk_reg: register acknowledge
# ---------------------------------------------------------------------------

# Four-phase acknowledge into its synchronizer
set acknowledge      [get_cells u_regs.core_ack_q*]
set acknowledge_sync [get_pins u_regs.u_ack_sync.sync_meta*/D]

# Single bit into its synchronizer
set_max_delay -ignore_clock_latency $crossing_delay -from $acknowledge -to $acknowledge_sync
# Single bit, no hold check across the crossing
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# Held read data: loads with the core acknowledge and holds until the
# next request, while the register side takes it after the synchronized
# acknowledge
set read_hold [get_cells u_regs.core_rdata_q*]
set read_data [get_pins u_regs.rdata_q*/D]

# Held read data reaches the register side within one core period
set_max_delay -ignore_clock_latency $crossing_delay -from $read_hold -to $read_data
# Held read data, no hold check across the crossing
set_false_path -hold -from $read_hold -to $read_data

# Core reset on the acknowledge side. The synchronized core reset also
# clears the acknowledge registers on clk_reg, asynchronously; at its
# release their inputs stay low for three core cycles.
set core_reset_release [get_cells u_core_reset.release_out*]
set acknowledge_resets [get_pins {u_regs.ack_q*/RESET_B u_regs.u_ack_sync.*/RESET_B}]

# Core reset release reaches the acknowledge side within one core period
set_max_delay -ignore_clock_latency $crossing_delay -from $core_reset_release -to $acknowledge_resets
# No removal check against clk_reg for the core reset
set_false_path -hold -from $core_reset_release -to $acknowledge_resets
