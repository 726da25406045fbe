# ===========================================================================
# views.tcl  Routed level's abstract and one corner's timing view
# ===========================================================================

# One corner in the session: with several loaded, every view would get the
# slow corner's clock-to-output
set view_corner    $::env(VIEW_CORNER)
set layout_corners [list $view_corner]
source $::env(FLOW_DIR)/kit.tcl
set view_stage     $::env(VIEW_STAGE)
read_db $layout_dir/$view_stage.odb

# No driving cells on the ports: a view written with them counts the port
# driver into every arc
set ::clock_tree_built 1
set view_constraints 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/corner_spef.tcl
read_corner_spef $layout_dir/$view_stage.spef $view_corner $::env(VIEW_DIR)/${level}_$view_corner.spef

# Abstract, once, with the slow view
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$level.lef
}

write_timing_model -library_name ${level}_$view_corner -cell_name $level \
  $::env(VIEW_DIR)/${level}_$view_corner.lib
