# ===========================================================================
# fde_branch.crossings.sdc  Clock-domain crossings of the branch
# ===========================================================================

# Every crossing is bounded by its own delay, without clock latency, and
# has no hold check between the unrelated clocks. Both modes read this.

# ---------------------------------------------------------------------------
# clk_radio to clk_core
# ---------------------------------------------------------------------------

# Block count into its synchronizer. The count is Gray coded and changes
# one bit per block. Its bits arrive within one core period of each other,
# so the core never samples two steps of the count at once.
set count_gray [get_cells u_osb.radio_count_gray*]
set count_sync [get_pins u_osb.u_count_sync.sync_meta*/D]

# Gray count skew within one core period
set_max_delay -ignore_clock_latency 7.2 -from $count_gray -to $count_sync
# Gray count, no hold check across the crossing
set_false_path -hold -from $count_gray -to $count_sync

# ---------------------------------------------------------------------------
# clk_core to clk_radio
# ---------------------------------------------------------------------------

# Memory test window into its synchronizer. It is a level that stays for
# 32 core cycles before the test's select changes, and its synchronizer
# stops the radio side's writes within three radio edges.
set test_window [get_cells u_mbist.active_q*]
set window_sync [get_pins u_osb.u_window_sync.sync_meta*/D]

# Window within one core period
set_max_delay -ignore_clock_latency 7.2 -from $test_window -to $window_sync
# Window, no hold check across the crossing
set_false_path -hold -from $test_window -to $window_sync
