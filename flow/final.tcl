# ===========================================================================
# final.tcl  Base and final databases, extracted timing at both corners
# ===========================================================================

# The base stage saves and extracts the base layout after the eco stage,
# and the final stage the patched one
set final_stage $::env(STAGE)
set final_from  [dict get {base eco final patch} $final_stage]

set layout_corners {slow fast}
source $::env(FLOW_DIR)/kit.tcl
read_db $layout_dir/$final_from.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/layers.tcl

# Database, DEF and netlist ahead of extraction, which drops the router's
# patches
source $::env(FLOW_DIR)/supply_check.tcl
check_placement -verbose
save_stage $final_stage

# Extracted parasitics, nominal, and each corner's with its capacitance
# scaled as in the estimates, as sign-off reads its corners
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $layout_dir/$final_stage.spef
source $::env(FLOW_DIR)/corner_spef.tcl
foreach corner $layout_corners {
  read_corner_spef $layout_dir/$final_stage.spef $corner $layout_dir/${final_stage}_$corner.spef
}

# Timing, limits, tree and antennas of the routed branch
foreach corner $layout_corners {
  report_checks -corner $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
    > $layout_dir/${final_stage}_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 20 -digits 3 > $layout_dir/${final_stage}_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/${final_stage}_electrical.rpt
report_clock_skew -digits 3 > $layout_dir/${final_stage}_skew.rpt
check_antennas -report_file $layout_dir/${final_stage}_antenna.rpt
report_design_area

source $::env(FLOW_DIR)/stage_metrics.tcl
stage_metrics $final_stage

# Worst slack of each corner, over its path groups
set metrics [open $layout_dir/$final_stage.metrics a]
foreach corner $layout_corners {
  foreach {check limit} {setup max hold min} {
    with_output_to_variable text {report_checks -corner $corner -path_delay $limit -format slack_only -digits 3}
    set slacks [regexp -all -inline -line {\-?\d+\.\d+\s*$} $text]
    puts $metrics [format "%-15s %.3f" ${check}_${corner}_ns [tcl::mathfunc::min {*}$slacks]]
  }
}
close $metrics
