# ===========================================================================
# eco.tcl  Timing repair on the routed and extracted design
# ===========================================================================

set layout_corners {slow fast}
source $::env(FLOW_DIR)/kit.tcl
read_db $layout_dir/route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/layers.tcl

# Extraction rules of each corner
source $::env(FLOW_DIR)/corner_spef.tcl
set eco_rules {}
foreach corner $layout_corners {
  write_corner_rules $platform_dir/IHP_rcx_patterns.rules $corner $layout_dir/eco_$corner.rules
  dict set eco_rules $corner $layout_dir/eco_$corner.rules
}

# Setup and hold on the extracted routes, rerouting what changes. An
# extraction holds one capacitance for every corner, so hold is repaired on
# the fast corner's rules and setup on the slow corner's, as sign-off reads
# them. The repair's slack at the slow corner came within 2 ps of the final
# timing of the top. Aimed at zero, it stopped at 0.004 ns, which the flat
# timing of the die then read too, so setup keeps 0.02 ns against the few
# picoseconds that the branch's views and the last routes can move. Hold
# keeps 0.02 ns because the setup repair reads the fast corner with the slow
# capacitance, where hold looks up to 0.04 ns better than it is.
set eco_setup_margin 0.02
set eco_hold_margin  0.02
source tools/eco_repair.tcl

check_placement -verbose
source $::env(FLOW_DIR)/supply_check.tcl
save_stage eco

# Violations left by the router, one entry of the report each
detailed_route -check_only -output_drc $layout_dir/eco_check.rpt
set report [open $layout_dir/eco_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "eco: $violations router violations"
if {$violations > 0} {
  error "eco: $violations router violations, listed in $layout_dir/eco_check.rpt"
}
