# ===========================================================================
# detail_place.tcl  Design repair, legal placement and slow-corner timing
# ===========================================================================

source $::env(FLOW_DIR)/kit.tcl
read_db $layout_dir/stitched.odb
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/layers.tcl

# Revision ties beside the register block, then spare cells after
# stitching, so that the chains leave them out
source $::env(FLOW_DIR)/revision_ties.tcl
source $::env(FLOW_DIR)/spare_cells.tcl

# Slew, load and fanout, scan_en and the chains included
estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement

# Setup with ideal clocks. Timing-driven placement leaves a few weak gates
# on long wires, which miss by up to 0.8 ns from one seed to the next.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
source $::env(FLOW_DIR)/supply_check.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $layout_dir/dpl_grid_$net.rpt
}
save_stage dpl

# Timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $layout_dir/dpl_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $layout_dir/dpl_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/dpl_electrical.rpt
report_design_area

source $::env(FLOW_DIR)/stage_metrics.tcl
stage_metrics dpl

# Static drop at the default activity, fed over the top-layer straps, in
# percent of the slow corner's 1.08 V
set metrics [open $layout_dir/dpl.metrics a]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $layout_dir/dpl_ir_$net.csv
  set stream [open $layout_dir/dpl_ir_$net.csv]
  gets $stream
  set low  1e9
  set high -1e9
  while {[gets $stream line] >= 0} {
    set volts [lindex [split $line ,] end]
    set low  [expr {min($low, $volts)}]
    set high [expr {max($high, $volts)}]
  }
  close $stream
  puts $metrics [format "ir_%s_pct      %.2f" [string tolower $net] [expr {100.0 * ($high - $low) / 1.08}]]
}
close $metrics
