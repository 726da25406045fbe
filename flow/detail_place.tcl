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

# The top's clk_radio registers stand together
# Sign-off counts a port's budget from the register nearest the mean
# arrival of its clock at each corner, and the hand-off SDC must name one
# pin for all corners. Placed apart, the top's seven clk_radio registers
# came on three subtrees up to 97 ps apart at the slow corner, and the register
# nearest the mean changed from corner to corner (release_1_3_1). Beside
# each other they came within 0.3 ps on one leaf on placement draw 1, and
# within 7.3 ps on six leaves on draw 7 (top_43_radio_bist). Their paths
# have the radio clock's 32.5 ns period.
if {$level eq "fde_top"} {
  set radio_registers {}
  foreach cell [all_registers -clock clk_radio -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {![[$inst getMaster] isBlock]} {
      lappend radio_registers $inst
    }
  }
  if {[llength $radio_registers] == 0 || [llength $radio_registers] > 8} {
    error "detail place: [llength $radio_registers] clk_radio registers at the top, expected 1 to 8"
  }
  set anchor ""
  set least  ""
  foreach inst $radio_registers {
    lassign [$inst getLocation] x y
    set sum 0
    foreach other $radio_registers {
      lassign [$other getLocation] other_x other_y
      incr sum [expr {abs($x - $other_x) + abs($y - $other_y)}]
    }
    if {$least eq "" || $sum < $least} {
      set least  $sum
      set anchor $inst
    }
  }
  lassign [$anchor getLocation] anchor_x anchor_y
  foreach inst $radio_registers {
    $inst setLocation $anchor_x $anchor_y
    puts "detail place: [$inst getName] to [microns $anchor_x] [microns $anchor_y]"
  }
}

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
