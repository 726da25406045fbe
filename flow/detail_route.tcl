# ===========================================================================
# detail_route.tcl  Detailed routing and filler cells
# ===========================================================================

set layout_corners {slow fast}
source $::env(FLOW_DIR)/kit.tcl
read_db $layout_dir/grt.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/layers.tcl

# Detailed routes
# A route that has not closed within the time limit stops with its
# violations left, and the stage then fails on the count below.
detailed_route \
  -output_drc          $layout_dir/route_drc.rpt \
  -droute_end_iter     64 \
  -droute_time_limit   3600 \
  -verbose             1

# Filler cells alone: the kit's decap cells break rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
source $::env(FLOW_DIR)/supply_check.tcl
save_stage route

# Violations left by the router, one entry of the report each. The eco
# stage routes again what its repairs touch and fails on any violation
# left then. On one placement seed of the top the router left one
# TopMetal1 spacing violation over a memory's edge, which the eco stage's
# routing cleared (top_43_radio_bist).
detailed_route -check_only -output_drc $layout_dir/route_check.rpt
set report [open $layout_dir/route_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "route: $violations router violations after filler cells, left to the eco stage"

# Extracted parasitics of the routed database, on which the eco stage times
# the memory test's compares before its repair. The database is saved
# ahead of extraction, which drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $layout_dir/route.spef
