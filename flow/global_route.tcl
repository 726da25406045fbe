# ===========================================================================
# global_route.tcl  Global routes, timing repair on them and antennas
# ===========================================================================

set layout_corners {slow fast}
source $::env(FLOW_DIR)/kit.tcl
read_db $layout_dir/cts.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/layers.tcl

# The top's route capacity and weighting, and diodes on the nets that cross
# a branch's edge, whose wires inside the branch the top's antenna check
# cannot see
set route_options {}
if {$level eq "fde_top"} {
  source $::env(FLOW_DIR)/global_route_fde_top.tcl
}

# Global routes; an overflow that remains stops the stage
global_route -congestion_report_file $layout_dir/grt_congestion.rpt -verbose {*}$route_options

# Setup and hold on the routed wires, hold to the same margin as at the
# clock tree
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.15

# Delay cells of the hold repair left slow edges on long memory inputs
repair_design
if {$level eq "fde_top"} {
  source $::env(FLOW_DIR)/global_repair_fde_top.tcl
}

# Drivers of long trunk wires, on the global routes
set clock_driver_estimate -global_routing
source $::env(FLOW_DIR)/clock_drivers.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/grt_congestion.rpt

# Antenna diodes on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 30
source $::env(FLOW_DIR)/supply_check.tcl
check_placement -verbose
check_antennas -report_file $layout_dir/grt_antenna.rpt
save_stage grt

# Timing on the global routes
estimate_parasitics -global_routing
foreach corner $layout_corners {
  report_checks -corner $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
    > $layout_dir/grt_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 20 -digits 3 > $layout_dir/grt_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/grt_electrical.rpt
report_design_area

source $::env(FLOW_DIR)/stage_metrics.tcl
stage_metrics grt
