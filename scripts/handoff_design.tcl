# ===========================================================================
# handoff_design.tcl  Routed level with the parasitics of each corner
# ===========================================================================

# The routed netlist as sign-off times it: memories and the routed branch
# by their Liberty, and the extraction of each corner
set level        $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set corners      $::env(HANDOFF_CORNERS)
set spef_files   $::env(HANDOFF_SPEFS)

if {[llength $corners] == 0 || [llength $corners] != [llength $spef_files]} {
  error "handoff design: corners {$corners} and parasitics {$spef_files} do not pair"
}

set memory_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

# Liberty names of each corner
set corner_names {
  slow  slow_1p08V_125C
  typ   typ_1p20V_25C
  fast  fast_1p32V_m40C
}
set memory_corner_names {
  slow  slow_1p08V_125C
  typ   typ_1p20V_25C
  fast  fast_1p32V_m55C
}

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# LEF classes tell the macros, which are no sinks of the clock tree
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $memory_masters {
  read_lef $sram_dir/lef/$master.lef
}
if {$level eq "fde_top"} {
  read_lef $::env(BRANCH_VIEW_DIR)/fde_branch.lef
}

# A single corner is read without a corner name
proc corner_option {corner} {
  if {[llength $::corners] > 1} {
    return [list -corner $corner]
  }
  return {}
}

if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  read_liberty {*}[corner_option $corner] $platform_dir/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
  foreach master $memory_masters {
    read_liberty {*}[corner_option $corner] $sram_dir/lib/${master}_[dict get $memory_corner_names $corner].lib
  }
  if {$level eq "fde_top"} {
    read_liberty {*}[corner_option $corner] $::env(BRANCH_VIEW_DIR)/fde_branch_$corner.lib
  }
}

# ---------------------------------------------------------------------------
# Netlist and parasitics
# ---------------------------------------------------------------------------

read_verilog $::env(HANDOFF_NETLIST)
link_design $level

# Read before the SDC, as sign-off does, and again after it: a load that
# the SDC sets after asking for an arrival is timed only from the second
proc read_parasitics {} {
  foreach corner $::corners spef_file $::spef_files {
    read_spef {*}[corner_option $corner] $spef_file
  }
}
read_parasitics
