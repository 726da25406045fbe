# ===========================================================================
# clock_slew.tcl  Slew at every clock-network input of the die
# ===========================================================================

# The clock-path limits are taken as the SDC sets them: set_max_transition
# is wrapped while the constraints are read, and each limit on a clock's
# path is kept by clock and edge. A limit that names neither path kind
# covers the clock path too.
set clock_limits [dict create]
rename ::set_max_transition ::slew_raw_set_max_transition
proc ::set_max_transition {args} {
  set flags [lsearch -all -inline -regexp $args {^-(clock_path|data_path|rise|fall)$}]
  set words [lsearch -all -inline -not -regexp $args {^-(clock_path|data_path|rise|fall)$}]
  if {[llength $words] == 2 && ("-clock_path" in $flags || "-data_path" ni $flags)} {
    lassign $words value objects
    set edges [lsearch -all -inline -regexp $flags {^-(rise|fall)$}]
    set edges [expr {[llength $edges] == 0 ? {rise fall} : [string map {- {}} $edges]}]
    foreach object $objects {
      # Only clocks have a period
      if {[catch {get_property $object period}]} {
        continue
      }
      foreach edge $edges {
        set name [get_name $object]
        if {![dict exists $::clock_limits $name $edge] || $value < [dict get $::clock_limits $name $edge]} {
          dict set ::clock_limits $name $edge $value
        }
      }
    }
  }
  uplevel 1 [list ::slew_raw_set_max_transition {*}$args]
}

source [file dirname [info script]]/flat_design.tcl
rename ::set_max_transition {}
rename ::slew_raw_set_max_transition ::set_max_transition

set mode   $::env(TIMING_MODE)
set result [open $::env(TIMING_RESULT) w]
puts $result [list session $corner $mode]

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------

# A clock without a limit on both edges is written as such, and its pins
# are measured but not judged
foreach clock [all_clocks] {
  set name [get_name $clock]
  set limits {}
  foreach edge {rise fall} {
    lappend limits [expr {[dict exists $clock_limits $name $edge] ? [dict get $clock_limits $name $edge] : "none"}]
  }
  puts $result [list limit $name {*}$limits]
}

# ---------------------------------------------------------------------------
# Clock-network inputs
# ---------------------------------------------------------------------------

# Cells whose Liberty holds a latch, as the timer reads them
set latch_cells [dict create]
foreach cell [all_registers -level_sensitive -cells] {
  dict set latch_cells [get_name [get_lib_cells -of_objects $cell]] 1
}

# Kind of a pin's cell, from Liberty
proc cell_kind {lib_cell} {
  if {[get_property $lib_cell is_memory] || [get_property $lib_cell is_macro]} {
    return memory
  }
  if {[get_property $lib_cell is_clock_gate]} {
    return gate
  }
  if {[dict exists $::latch_cells [get_name $lib_cell]]} {
    return latch
  }
  if {[get_property $lib_cell is_buffer]} {
    return buffer
  }
  if {[get_property $lib_cell is_inverter]} {
    return inverter
  }
  if {[get_property $lib_cell is_sequential]} {
    return register
  }
  return logic
}

set kinds  [dict create]
set counts [dict create]
set pins   {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] == 0} {
    continue
  }
  set name [get_full_name $pin]
  set level [expr {[lindex [split $name /] 0] in $branch_instances ? "branch" : "top"}]
  set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  set cell_name [get_name $lib_cell]
  if {![dict exists $kinds $cell_name]} {
    dict set kinds $cell_name [cell_kind $lib_cell]
  }
  dict incr counts "[dict get $kinds $cell_name] $level"

  # The tightest limit of the clocks at the pin, on each edge
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    error "clock slew: no slew at $name"
  }
  set margin ""
  set limit ""
  foreach edge {rise fall} slew [list $rise $fall] {
    foreach clock $clocks {
      if {![dict exists $clock_limits $clock $edge]} {
        continue
      }
      set value [dict get $clock_limits $clock $edge]
      if {$margin eq "" || $value - $slew < $margin} {
        set margin [expr {$value - $slew}]
        set limit $value
      }
    }
  }
  lappend pins [list [expr {max($rise, $fall)}] $limit $margin $name $level [dict get $kinds $cell_name]]
  if {[dict get $kinds $cell_name] eq "latch"} {
    puts $result [list latch $name $level]
  }
}
if {[llength $pins] == 0} {
  error "clock slew: no pin carries a clock"
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

dict for {key count} $counts {
  puts $result [list count {*}$key $count]
}

# Worst pin of each level, and every pin over its limit
set pins [lsort -real -decreasing -index 0 $pins]
foreach level {top branch} {
  set own [lsearch -all -inline -index 4 $pins $level]
  if {[llength $own] > 0} {
    puts $result [list worst {*}[lindex $own 0]]
  }
}
set over {}
foreach entry $pins {
  if {[lindex $entry 2] ne "" && [lindex $entry 2] < 0} {
    lappend over $entry
  }
}
puts $result [list over [llength $over]]
foreach entry [lrange [lsort -real -index 2 $over] 0 9] {
  puts $result [list over_pin {*}$entry]
}
close $result

# Every pin with its slew and limit, worst first
set slews [open $::env(TIMING_SLEWS) w]
foreach entry $pins {
  lassign $entry slew limit margin name level kind
  puts $slews [format "%.4f %-5s %-8s %-6s %s" $slew [expr {$limit eq "" ? "none" : $limit}] $kind $level $name]
}
close $slews
