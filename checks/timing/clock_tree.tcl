# ===========================================================================
# clock_tree.tcl  Clock arrival at every sink of the die
# ===========================================================================

source [file dirname [info script]]/flat_design.tcl

set mode   $::env(TIMING_MODE)
set result [open $::env(TIMING_RESULT) w]
set sinks_file [open $::env(TIMING_SINKS) w]
puts $result [list session $corner $mode]
puts $sinks_file "clock,level,kind,pin,early_ns,late_ns"

# Level of a pin: the branch instance it lies in, or the top
proc pin_level {name} {
  set first [lindex [split $name /] 0]
  if {$first in $::branch_instances} {
    return $first
  }
  return top
}

# Liberty properties of the cell that holds a pin
proc pin_cell_is {pin property} {
  return [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] $property]
}

# ---------------------------------------------------------------------------
# Sinks of each clock
# ---------------------------------------------------------------------------

# Every flop and memory clock pin that the clock reaches on a rising edge.
# A clock gate passes the clock on and is no sink. A two-port memory is a
# register of both its clocks, so each of its clock pins counts only for
# the clock that reaches it. Latches are listed apart and are no sinks.
proc pin_clocks {pin} {
  return [lmap clock [get_property $pin clocks] { get_name $clock }]
}

foreach clock {clk_core clk_radio clk_reg} {
  if {[llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]] > 0} {
    error "clock tree: $clock has flops on its falling edge, which this check does not judge"
  }

  # Latches, by the clock edge that opens them
  set latches [dict create]
  foreach {edge phase} {rise high fall low} {
    foreach pin [all_registers -${edge}_clock $clock -level_sensitive -clock_pins] {
      set name [get_full_name $pin]
      dict set latches $name [list $phase [pin_level $name]]
    }
  }
  dict for {name entry} $latches {
    lassign $entry phase level
    puts $result [list latch $clock $level $phase $name]
  }

  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![pin_cell_is $pin is_clock_gate] && $clock in [pin_clocks $pin]} {
      lappend sinks $pin
    }
  }
  if {[llength $sinks] == 0} {
    error "clock tree: $clock reaches no register"
  }

  # The memories' BIST clock pins start no arc of their timing views, so the
  # timer lists no register behind them. They are memory clock pins all the
  # same, and count with the others.
  set test_pins 0
  foreach pattern {*/A_BIST_CLK */B_BIST_CLK} {
    foreach pin [get_pins -hierarchical -quiet $pattern] {
      if {$clock in [pin_clocks $pin]} {
        lappend sinks $pin
        incr test_pins
      }
    }
  }
  puts $result [list test_pins $clock $test_pins]

  set counts [dict create]
  set arrivals {}
  foreach pin $sinks {
    set name  [get_full_name $pin]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      error "clock tree: no arrival of $clock at $name"
    }
    set kind [expr {[pin_cell_is $pin is_memory] || [pin_cell_is $pin is_macro] ? "memory" : "flop"}]
    set level [pin_level $name]
    dict incr counts "$level $kind"
    lappend arrivals [list $late $early $name $level $kind]
    puts $sinks_file [format "%s,%s,%s,%s,%.4f,%.4f" $clock $level $kind $name $early $late]
  }

  # Sink counts of each level, and its latches
  foreach level [concat top $branch_instances] {
    set flops    [expr {[dict exists $counts "$level flop"] ? [dict get $counts "$level flop"] : 0}]
    set memories [expr {[dict exists $counts "$level memory"] ? [dict get $counts "$level memory"] : 0}]
    set own_latches [llength [lsearch -all -index 1 [dict values $latches] $level]]
    puts $result [list level $clock $level $flops $memories $own_latches]
  }

  # Insertion is the latest late arrival, and skew its spread over the
  # sinks, both with the derates of the SDC. The mean of early and late is
  # the arrival without derates.
  set by_late [lsort -real -index 0 $arrivals]
  lassign [lindex $by_late 0]   earliest_late - earliest_name
  lassign [lindex $by_late end] latest_late - latest_name
  set nominal [lsort -real [lmap arrival $arrivals { expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0} }]]
  puts $result [list earliest $clock $earliest_late $earliest_name]
  puts $result [list latest $clock $latest_late $latest_name]
  puts $result [list skew $clock [expr {$latest_late - $earliest_late}]]
  puts $result [list nominal $clock [lindex $nominal 0] [lindex $nominal end]]

  # Spread of each level alone
  foreach level [concat top $branch_instances] {
    set own [lsearch -all -inline -index 3 $arrivals $level]
    if {[llength $own] == 0} {
      continue
    }
    set own [lsort -real -index 0 $own]
    puts $result [list level_spread $clock $level [lindex $own 0 0] [lindex $own end 0]]
  }
}
close $sinks_file
close $result
