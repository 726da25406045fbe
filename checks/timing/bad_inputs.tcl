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

if {$fault eq "no_slew_limit"} {
  set text [read_text $::env(SDC)]
  if {[regsub -all -line {^\s*set_max_transition\M.*-clock_path.*$} $text {} text] == 0} {
    error "bad inputs: no clock-path transition limit in $::env(SDC)"
  }
  write_text $output $text
}

# ---------------------------------------------------------------------------
# Delay cells before a clock pin
# ---------------------------------------------------------------------------

# The first cell of a master whose name starts with a prefix gets delay
# cells between its clock net and the clock pin, in a copy of the branch
# netlist and of its parasitics. In the parasitics the first delay cell
# takes the pin's place on the clock net, and each new wire gets a short
# net of its own, so that every loaded driver stays annotated.
proc delay_clock_pin {master prefix pin stages} {
  set text [read_text $::env(BRANCH_NETLIST)]
  set cell_start [string first "$master \\$prefix" $text]
  if {$cell_start < 0} {
    error "bad inputs: no $master named $prefix* in $::env(BRANCH_NETLIST)"
  }
  set cell_end [string first ");" $text $cell_start]
  set cell [string range $text $cell_start $cell_end]
  if {![regexp "^$master \\\\(\\S+)" $cell -> cell_name] || ![regexp "\\.$pin\\((\[^)\]+)\\)" $cell -> clock_net]} {
    error "bad inputs: no name or $pin pin on the $master cell"
  }
  set clock_net [string trim $clock_net]
  regsub "\\.$pin\\(\[^)\]+\\)" $cell ".$pin\(delayed_clock_$stages)" cell
  set text [string replace $text $cell_start $cell_end $cell]

  # Names in the parasitics escape every character but letters, digits
  # and underscores
  set parasitics [read_text $::env(BRANCH_SPEF)]
  set escaped [regsub -all {[^A-Za-z0-9_]} $cell_name {\\&}]
  set at [string first " $escaped\n" $parasitics]
  if {$at < 0 || ![regexp {^\*(\d+)$} [string range $parasitics [expr {[string last \n $parasitics $at] + 1}] [expr {$at - 1}]] -> index]} {
    error "bad inputs: $cell_name not in the parasitics' name map"
  }
  set cell_pin "*$index:$pin"
  set parasitics [string map [list "$cell_pin I *D $master" "delayed_clock_cell_1:A I *D sg13g2_dlygate4sd3_1" \
                                   $cell_pin delayed_clock_cell_1:A] $parasitics]

  set cells ""
  set nets ""
  set previous $clock_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set driver "delayed_clock_cell_$stage:X"
    set load [expr {$stage < $stages ? "delayed_clock_cell_[expr {$stage + 1}]:A" : $cell_pin}]
    append cells " wire delayed_clock_$stage ;\n"
    append cells " sg13g2_dlygate4sd3_1 delayed_clock_cell_$stage (.A($previous ), .X(delayed_clock_$stage ));\n"
    append nets "\n*D_NET delayed_clock_$stage 0.002\n*CONN\n*I $driver O\n*I $load I\n"
    append nets "*CAP\n1 $load 0.002\n*RES\n1 $driver $load 10.0\n*END\n"
    set previous "delayed_clock_$stage"
  }
  set module_end [string first "endmodule" $text $cell_start]
  set text "[string range $text 0 [expr {$module_end - 1}]]$cells[string range $text $module_end end]"
  write_text $::output.v $text
  write_text $::output.spef "[string trimright $parasitics]\n$nets"
  puts "bad inputs: $cell_name/$pin clocked through $stages delay cells from $clock_net"
}

# The first scan flop of the FFT, late against the rest of the tree
if {$fault eq "delayed_flop"} {
  delay_clock_pin sg13g2_sdfrbpq_1 u_fft. CLK 4
}

# The bin memory's BIST clock, which launches its test reads
if {$fault eq "delayed_test_clock"} {
  delay_clock_pin RM_IHPSG13_1P_256x64_c2_bm_bist u_bin_mem. A_BIST_CLK 4
}

# ---------------------------------------------------------------------------
# Weakest driver on the branch's heaviest clock net
# ---------------------------------------------------------------------------

# The tree cell whose output net has the most wire capacitance becomes the
# smallest cell of its kind. Only the cell changes, so the parasitics keep
# their nets and need the new cell name alone.
if {$fault eq "weak_clock_driver"} {
  set text [read_text $::env(BRANCH_NETLIST)]
  set parasitics [read_text $::env(BRANCH_SPEF)]
  set indices [dict create]
  foreach {- index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $parasitics] {
    dict set indices $name $index
  }
  set wire_caps [dict create]
  foreach {- index cap} [regexp -all -inline -line {^\*D_NET \*(\d+) (\S+)} $parasitics] {
    dict set wire_caps $index $cap
  }

  set heaviest 0.0
  foreach {- master kind cell pins} [regexp -all -inline {(sg13g2_(inv|buf)_\d+) (clkbuf_\S+) \(([^;]*)\);} $text] {
    if {![regexp {\.[XY]\(\s*([^)\s]+)\s*\)} $pins -> net] || ![dict exists $indices $net]} {
      continue
    }
    set index [dict get $indices $net]
    if {[dict exists $wire_caps $index] && [dict get $wire_caps $index] > $heaviest} {
      set heaviest [dict get $wire_caps $index]
      set chosen [list $cell $master sg13g2_${kind}_1]
    }
  }
  if {$heaviest == 0.0} {
    error "bad inputs: no clock tree net in the parasitics of $::env(BRANCH_NETLIST)"
  }
  lassign $chosen cell master small
  if {[regsub -line "^(\\s*)$master $cell " $text "\\1$small $cell " text] != 1} {
    error "bad inputs: $cell not found once in $::env(BRANCH_NETLIST)"
  }
  if {![dict exists $indices $cell]} {
    error "bad inputs: $cell not in the parasitics' name map"
  }
  set index [dict get $indices $cell]
  set changed [regsub -all -line "^(\\*I \\*$index:\\S+ \\S+ \\*D )$master\$" $parasitics "\\1$small" parasitics]
  if {$changed != 2} {
    error "bad inputs: $changed pins of $cell in the parasitics, 2 expected"
  }
  write_text $output.v $text
  write_text $output.spef $parasitics
  puts "bad inputs: $cell, on the heaviest clock net, is now $small in place of $master"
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
  # The balancing chain behind a gate is held against edits
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      [$iterm getInst] setDoNotTouch 0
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

if {$fault ni {tight_period no_slew_limit delayed_flop delayed_test_clock weak_clock_driver bypassed_gate smaller_core}} {
  error "bad inputs: no fault $fault"
}
