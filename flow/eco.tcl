# ===========================================================================
# eco.tcl  Timing repair on the routed and extracted design
# ===========================================================================

set layout_corners {slow fast}
source $::env(FLOW_DIR)/kit.tcl
read_db $layout_dir/route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/layers.tcl

# Extraction rules of each corner
source $::env(FLOW_DIR)/corner_spef.tcl
set eco_rules {}
foreach corner $layout_corners {
  write_corner_rules $platform_dir/IHP_rcx_patterns.rules $corner $layout_dir/eco_$corner.rules
  dict set eco_rules $corner $layout_dir/eco_$corner.rules
}

# Setup and hold on the extracted routes, rerouting what changes. An
# extraction holds one capacitance for every corner, so hold is repaired on
# the fast corner's rules and setup on the slow corner's, as sign-off reads
# them. The repair's slack at the slow corner came within 2 ps of the final
# timing of the top. Setup aims at 0.10 ns, the specification's aim for the
# flat timing of the die: aimed at 0.02 ns, the top's layouts of release
# 1.3.1 ended between 0.008 ns and 0.082 ns, and aimed at 0.10 ns the same
# placement went from 0.047 ns to 0.104 ns for 46 um2 of cells
# (top_43_radio_bist). Hold keeps 0.02 ns because the setup repair reads
# the fast corner with the slow capacitance, where hold looks up to
# 0.04 ns better than it is.
set eco_setup_margin 0.10
set eco_hold_margin  0.02

# Compares of the memory test
# A memory's read data in the test leave with its BIST clock, and the
# compare registers behind the memory test's gate take them, but the
# memories' timing views launch read data from the read clock alone. The
# BIST clock pins' tree is a twin of the memories' one, yet once routed
# the BIST clock pins came from 0.17 ns before to 0.13 ns after the read
# clock pins over seven placement draws (top_43_radio_bist). Each compare
# register gets as setup uncertainty the SDC's for clk_core plus the
# latest BIST clock pin's lateness against the read clock pin of its port,
# timed on the routed extraction at the slow corner. The repair then mends
# the compares against the clock that launches them.
read_corner_spef $layout_dir/route.spef slow $layout_dir/route_slow.spef
set bist_late 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set term [[$iterm getMTerm] getName]
    if {![string match *_BIST_CLK $term] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set port [string range $term 0 [expr {[string first _BIST_CLK $term] - 1}]]
    if {[$inst findITerm ${port}_DOUT\[0\]] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set bist [get_property [get_pins $name/$term] arrival_max_rise]
    set read [get_property [get_pins $name/${port}_CLK] arrival_max_rise]
    puts [format "eco: %s %s %.3f ns, %s_CLK %.3f ns" $name $term $bist $port $read]
    set bist_late [expr {max($bist_late, $bist - $read)}]
  }
}
proc gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    set lib_cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[gate_sinks [$output getNet]]
        }
      }
    } elseif {[get_property $lib_cell is_sequential]} {
      lappend sinks [get_full_name [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    }
  }
  return $sinks
}
set compare_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clk_core_bist*_root [$inst getName]]} {
    continue
  }
  set driver ""
  set net    [[$inst findITerm A] getNet]
  while {$net ne "NULL" && $driver eq ""} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell [$iterm getInst]
        if {[dict exists $clock_gate_enable_pins [[$cell getMaster] getName]]} {
          set driver $cell
        } else {
          set next [[$cell findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  if {$driver eq ""} {
    error "eco: no clock gate ahead of [$inst getName]"
  }
  lappend compare_pins {*}[gate_sinks [[$driver findITerm GCLK] getNet]]
}
if {[llength $compare_pins] == 0} {
  error "eco: no compare register behind the memory test's gate"
}
set stream [open $::env(SDC)]
set sdc_text [read $stream]
close $stream
if {![regexp -line {^set_clock_uncertainty\s+-setup\s+(\S+)\s+\[get_clocks clk_core\]} $sdc_text -> core_uncertainty]} {
  error "eco: no setup uncertainty of clk_core in $::env(SDC)"
}
set compare_uncertainty [expr {$core_uncertainty + max(0.0, $bist_late)}]
puts [format "eco: BIST clock at most %.3f ns after the read clock, %d compare registers at %.3f ns of setup uncertainty" \
  $bist_late [llength $compare_pins] $compare_uncertainty]
set_clock_uncertainty -setup $compare_uncertainty [get_pins $compare_pins]
source tools/eco_repair.tcl

check_placement -verbose
source $::env(FLOW_DIR)/supply_check.tcl
save_stage eco

# Violations left by the router, one entry of the report each
detailed_route -check_only -output_drc $layout_dir/eco_check.rpt
set report [open $layout_dir/eco_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "eco: $violations router violations"
if {$violations > 0} {
  error "eco: $violations router violations, listed in $layout_dir/eco_check.rpt"
}
