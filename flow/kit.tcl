# ===========================================================================
# kit.tcl  IHP SG13G2 views and settings of every layout stage
# ===========================================================================

# Kit folders
set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set level        $::env(LEVEL)
set layout_dir   $::env(LAYOUT_DIR)

# Memories of both levels
set memory_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

# Timing corners: the slow one, unless the stage names others before
# sourcing this file. A single corner is read without a corner name.
if {![info exists layout_corners]} {
  set layout_corners slow
}
set stdcell_corner_files {
  slow  sg13g2_stdcell_slow_1p08V_125C.lib
  typ   sg13g2_stdcell_typ_1p20V_25C.lib
  fast  sg13g2_stdcell_fast_1p32V_m40C.lib
}
set memory_corner_suffixes {
  slow  slow_1p08V_125C
  typ   typ_1p20V_25C
  fast  fast_1p32V_m55C
}
set corner_option {}
if {[llength $layout_corners] > 1} {
  define_corners {*}$layout_corners
}
foreach corner $layout_corners {
  if {[llength $layout_corners] > 1} {
    set corner_option [list -corner $corner]
  }
  read_liberty {*}$corner_option $platform_dir/lib/[dict get $stdcell_corner_files $corner]
  foreach master $memory_masters {
    read_liberty {*}$corner_option $sram_dir/lib/${master}_[dict get $memory_corner_suffixes $corner].lib
  }
}

# The routed branch's view of each corner, written one corner a session
if {$level eq "fde_top"} {
  foreach corner $layout_corners {
    if {[llength $layout_corners] > 1} {
      set corner_option [list -corner $corner]
    }
    read_liberty {*}$corner_option $::env(BRANCH_VIEW_DIR)/fde_branch_$corner.lib
  }
}

# Scan equivalents of the flops that synthesis uses
set scan_masters {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Test enable of each integrated clock gate, the pin that the Liberty marks
# as clock_gate_test_pin. The scan stage stops on a gate missing here.
set clock_gate_test_pins {
  sg13g2_slgcp_1   SCE
}

# Enable of each integrated clock gate, the Liberty's clock_gate_enable_pin
set clock_gate_enable_pins {
  sg13g2_slgcp_1   GATE
}

# The memory test's clock gate drives the memories' BIST clock pins, and the
# compare registers that take the memories' read data. It is no coarse gate:
# the floorplan leaves it to placement, and the clock tree stage gives it
# and the memories' clock pins parts of their own (clock_tree.tcl).
proc memory_test_gate {gate} {
  set output [$gate findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [string match *BIST_CLK [[$iterm getMTerm] getName]]} {
      return 1
    }
  }
  return 0
}

# Site and placement grid
set site_width  0.48
set row_height  3.78

# Database, DEF and netlist of a finished stage
proc save_stage {stage} {
  write_db      $::layout_dir/$stage.odb
  write_def     $::layout_dir/$stage.def
  write_verilog $::layout_dir/$stage.v
}

# Microns from database units and back
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc database_units {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Cells kept out of repairs: the clock gates stay as instantiated
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Highest signal layer of each level
set signal_top_layer [dict get {fde_branch Metal5 fde_top TopMetal1} $level]
