# ===========================================================================
# power.tcl  Power of one activity window on the routed design
# ===========================================================================

set out_dir $::env(POWER_OUT)

# ---------------------------------------------------------------------------
# Kit views: typical corner for the limit, slow for reference
# ---------------------------------------------------------------------------

# The kit script gives the tables of each corner and reads no Liberty when
# no corner is named
set layout_corners {}
source $::env(FLOW_DIR)/kit.tcl

set corners {typ slow}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform_dir/lib/[dict get $stdcell_corner_files $corner]
  foreach master $memory_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_[dict get $memory_corner_suffixes $corner].lib
  }
}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $memory_masters {
  read_lef $sram_dir/lef/$master.lef
}

# ---------------------------------------------------------------------------
# Whole hierarchy: the routed branch netlist under each branch instance of
# the routed top
# ---------------------------------------------------------------------------

foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design -hier fde_top

set branches {}
foreach cell [get_cells -filter "is_hierarchical == 1"] {
  lappend branches [get_full_name $cell]
}
if {[lsort $branches] ne {u_branch0 u_branch1 u_branch2 u_branch3}} {
  error "power: expected the branches u_branch0 to u_branch3, found {$branches}"
}

# One extraction of each level serves both corners
read_spef $::env(POWER_TOP_SPEF)
foreach branch $branches {
  read_spef -path $branch $::env(POWER_BRANCH_SPEF)
}
report_parasitic_annotation -report_unannotated > $out_dir/parasitics.txt

# Functional constraints of the top through the flow's reader, which stops
# on a pattern that matches nothing
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Activity of the window
# ---------------------------------------------------------------------------

set stream [open $::env(POWER_WINDOW)]
set window [read $stream]
close $stream
if {![regexp {start_ps (\d+) end_ps (\d+)} $window -> start_ps end_ps]} {
  error "power: no window times in $::env(POWER_WINDOW)"
}

# Every net of the dump gives its activity to all pins on that net
read_vcd -nets -scope $::env(POWER_SCOPE) -begin_time $start_ps -end_time $end_ps $::env(POWER_ACTIVITY)
report_activity_annotation > $out_dir/annotation.txt

# ---------------------------------------------------------------------------
# Power by group at each corner, and by cell at the typical corner
# ---------------------------------------------------------------------------

foreach corner $corners {
  report_power -corner $corner -digits 4 -format json > $out_dir/groups_$corner.json
}

set leaves [get_cells -hierarchical -filter "is_hierarchical == false" *]
report_power -corner typ -instances $leaves -digits 4 -format json > $out_dir/cells_typ.json

set stream [open $out_dir/cells.tsv w]
foreach cell $leaves {
  puts $stream "[get_full_name $cell]\t[get_property $cell ref_name]"
}
close $stream
