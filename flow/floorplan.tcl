# ===========================================================================
# floorplan.tcl  Netlist, outline, macros and pins of one level
# ===========================================================================

source $::env(FLOW_DIR)/kit.tcl

# Physical views
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $memory_masters {
  read_lef $sram_dir/lef/$master.lef
}
if {$level eq "fde_top"} {
  read_lef $::env(BRANCH_LEF)
}

# Netlist and constraints
read_verilog $::env(NETLIST)
link_design $level
source $::env(FLOW_DIR)/constraints.tcl
require_constrained_endpoints $layout_dir/floorplan_unconstrained.rpt

# Outline, memories and pins of the level
source $::env(FLOW_DIR)/floorplan_$level.tcl

# Rows cleared around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

# Coarse clock gates beside the core clock's pin
source $::env(FLOW_DIR)/clock_gates.tcl

save_stage floorplan
