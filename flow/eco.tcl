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

# Setup and hold on the extracted routes, rerouting what changes. The
# extraction here is nominal at both corners, while sign-off takes 12% more
# capacitance at the slow corner and 12% less at the fast one, so setup and
# hold aim at margins that cover that difference. On the top's worst paths
# the slow corner's capacitance costs about 0.13 ns.
set eco_setup_margin 0.25
set eco_hold_margin  0.05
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
