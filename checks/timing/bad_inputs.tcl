# ===========================================================================
# bad_inputs.tcl  Faulty copies of the routed results for the checks
# ===========================================================================

# One fault a session, named by BAD_INPUT and written to BAD_OUTPUT. The
# routed results are only read; each fault is a small edit of a copy.

set fault  $::env(BAD_INPUT)
set output $::env(BAD_OUTPUT)
file mkdir [file dirname $output]

proc read_text {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}
proc write_text {file text} {
  set stream [open $file w]
  puts -nonewline $stream $text
  close $stream
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

if {$fault eq "tight_period"} {
  set text [read_text $::env(SDC)]
  if {[regsub -line {^(set core_period\s+)\S+} $text {\15.0} text] != 1} {
    error "bad inputs: no core period in $::env(SDC)"
  }
  write_text $output $text
}

if {$fault eq "clock_slew_limit"} {
  set text [read_text $::env(SDC)]
  append text "\n# Clock-path slew limit far under the tree's slews\n"
  append text "set_max_transition -clock_path 0.05 \[all_clocks\]\n"
  write_text $output $text
}

# ---------------------------------------------------------------------------
# Delay cells on one flop's clock
# ---------------------------------------------------------------------------

# The first scan flop of the FFT gets four delay cells between its clock
# net and its clock pin. In the parasitics the first cell takes the flop's
# place on the clock net, and each new wire gets a short net of its own,
# so that every loaded driver stays annotated.
if {$fault eq "delayed_flop"} {
  set text [read_text $::env(BRANCH_NETLIST)]
  set flop_start [string first "sg13g2_sdfrbpq_1 \\u_fft." $text]
  if {$flop_start < 0} {
    error "bad inputs: no FFT flop in $::env(BRANCH_NETLIST)"
  }
  set flop_end [string first ");" $text $flop_start]
  set flop [string range $text $flop_start $flop_end]
  if {![regexp {^sg13g2_sdfrbpq_1 \\(\S+)} $flop -> flop_name] || ![regexp {\.CLK\(([^)]+)\)} $flop -> clock_net]} {
    error "bad inputs: no name or clock pin on the FFT flop"
  }
  set clock_net [string trim $clock_net]
  set stages 4
  regsub {\.CLK\([^)]+\)} $flop ".CLK(delayed_clock_$stages)" flop
  set text [string replace $text $flop_start $flop_end $flop]

  # Names in the parasitics escape every character but letters, digits
  # and underscores
  set parasitics [read_text $::env(BRANCH_SPEF)]
  set escaped [regsub -all {[^A-Za-z0-9_]} $flop_name {\\&}]
  set at [string first " $escaped\n" $parasitics]
  if {$at < 0 || ![regexp {^\*(\d+)$} [string range $parasitics [expr {[string last \n $parasitics $at] + 1}] [expr {$at - 1}]] -> index]} {
    error "bad inputs: $flop_name not in the parasitics' name map"
  }
  set flop_pin "*$index:CLK"
  set parasitics [string map [list "$flop_pin I *D sg13g2_sdfrbpq_1" "delayed_clock_cell_1:A I *D sg13g2_dlygate4sd3_1" \
                                   $flop_pin delayed_clock_cell_1:A] $parasitics]

  set cells ""
  set nets ""
  set previous $clock_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set driver "delayed_clock_cell_$stage:X"
    set load [expr {$stage < $stages ? "delayed_clock_cell_[expr {$stage + 1}]:A" : $flop_pin}]
    append cells " wire delayed_clock_$stage ;\n"
    append cells " sg13g2_dlygate4sd3_1 delayed_clock_cell_$stage (.A($previous ), .X(delayed_clock_$stage ));\n"
    append nets "\n*D_NET delayed_clock_$stage 0.002\n*CONN\n*I $driver O\n*I $load I\n"
    append nets "*CAP\n1 $load 0.002\n*RES\n1 $driver $load 10.0\n*END\n"
    set previous "delayed_clock_$stage"
  }
  set module_end [string first "endmodule" $text $flop_start]
  set text "[string range $text 0 [expr {$module_end - 1}]]$cells[string range $text $module_end end]"
  write_text $output.v $text
  write_text $output.spef "[string trimright $parasitics]\n$nets"
  puts "bad inputs: $flop_name clocked through $stages delay cells from $clock_net"
}

# ---------------------------------------------------------------------------
# Database edits
# ---------------------------------------------------------------------------

if {$fault in {bypassed_gate smaller_core}} {
  set layout_corners {}
  source $::env(FLOW_DIR)/kit.tcl
  read_liberty $platform_dir/lib/[dict get $stdcell_corner_files slow]
  read_db $::env(BAD_SOURCE)
  set block [ord::get_db_block]
}

# Flops that a net reaches through buffers and inverters
proc flops_behind {net} {
  set count 0
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set lib_cell [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]]
      if {[llength $lib_cell] == 0} {
        continue
      }
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[get_property $lib_cell is_sequential] && ![get_property $lib_cell is_clock_gate]} {
        incr count
      }
    }
  }
  return $count
}

# The gate with the most flops behind it: its loads move to its clock net
if {$fault eq "bypassed_gate"} {
  set chosen ""
  set most 0
  foreach inst [$block getInsts] {
    set lib_cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {[llength $lib_cell] == 0 || ![get_property $lib_cell is_clock_gate]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set count [flops_behind [$iterm getNet]]
        if {$count > $most} {
          set most $count
          set chosen $inst
          set gated_net [$iterm getNet]
        }
      }
    }
  }
  if {$chosen eq ""} {
    error "bad inputs: no clock gate in $::env(BAD_SOURCE)"
  }
  set clock_net ""
  foreach iterm [$chosen getITerms] {
    set lib_pin [get_lib_pins -quiet */[[$chosen getMaster] getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal] && [llength $lib_pin] > 0 && [get_property $lib_pin is_clock]} {
      set clock_net [$iterm getNet]
    }
  }
  if {$clock_net eq "" || $clock_net eq "NULL"} {
    error "bad inputs: no clock net on [$chosen getName]"
  }
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $clock_net
    }
  }
  puts "bad inputs: [$chosen getName] bypassed, $most flops now on [$clock_net getName]"
  write_db $output
}

# The core loses its top 20 rows, and its outline ends below them
if {$fault eq "smaller_core"} {
  set rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] { list [lindex [$row getOrigin] 1] $row }]]
  set heights [lsort -integer -decreasing -unique [lmap entry $rows { lindex $entry 0 }]]
  set limit [lindex $heights 19]
  foreach entry $rows {
    if {[lindex $entry 0] >= $limit} {
      odb::dbRow_destroy [lindex $entry 1]
    }
  }
  set core [$block getCoreArea]
  $core set_yhi $limit
  $block setCoreArea $core
  puts [format "bad inputs: core now ends at %.2f um" [microns $limit]]
  write_db $output
}

if {$fault ni {tight_period clock_slew_limit delayed_flop bypassed_gate smaller_core}} {
  error "bad inputs: no fault $fault"
}
