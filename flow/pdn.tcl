# ===========================================================================
# pdn.tcl  Supply connections and power grid of one level
# ===========================================================================

source $::env(FLOW_DIR)/kit.tcl
read_db $layout_dir/floorplan.odb
source $::env(FLOW_DIR)/constraints.tcl

# Cells and memories on VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps of the level
source $::env(FLOW_DIR)/pdn_$level.tcl
pdngen

# Every supply pin on its net, and each net's grid joined to its pins
source $::env(FLOW_DIR)/supply_check.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $layout_dir/pdn_grid_$net.rpt
}

save_stage pdn
