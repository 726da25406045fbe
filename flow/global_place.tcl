# ===========================================================================
# global_place.tcl  Timing-driven global placement
# ===========================================================================

source $::env(FLOW_DIR)/kit.tcl
read_db $layout_dir/scan_swap.odb
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/layers.tcl

# The top's cells swell until the routes fill 80% of the capacity, not
# all of it, since timing repair, hold buffers and the port buffers add
# wires after placement, and the top's global routes were left short
set route_target [dict get {fde_branch 1.0 fde_top 0.8} $level]

# Placement draw
# The top takes draw 7 of the seven that its flow was run on. On release
# 1.3.2's netlist it drew the least power at full load of the draws that
# closed (top_43_radio_bist). On release 1.3.3's netlist six draws of seven
# close, draw 7 among them, and none meets the full-load target, their
# power spanning 67.47 to 68.69 mW (top_44_repair). The branch keeps draw 1.
set placement_seed [dict get {fde_branch 1 fde_top 7} $level]
global_placement -timing_driven -routability_driven -density 0.6 -random_seed $placement_seed \
  -routability_target_rc_metric $route_target

source $::env(FLOW_DIR)/supply_check.tcl
save_stage gpl

# Timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $layout_dir/gpl_setup.rpt
source $::env(FLOW_DIR)/stage_metrics.tcl
stage_metrics gpl
