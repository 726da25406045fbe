# ===========================================================================
# abstract.tcl  Branch abstract and slow-corner timing view
# ===========================================================================

source $::env(FLOW_DIR)/kit.tcl
read_db $layout_dir/dpl.odb

# One corner in the session, and no driving cells on the ports: a view
# written with them counts the port driver into every arc
set view_constraints 1
source $::env(FLOW_DIR)/constraints.tcl
estimate_parasitics -placement

# Every layer that the branch uses is closed to the top's wires, but for
# the pins on the inner edge and the TopMetal1 supply pins
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/fde_branch.lef

write_timing_model -library_name fde_branch_slow -cell_name fde_branch $::env(VIEW_DIR)/fde_branch_slow.lib
