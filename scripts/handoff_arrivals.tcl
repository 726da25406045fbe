# ===========================================================================
# handoff_arrivals.tcl  Register clock arrivals of one corner
# ===========================================================================

source scripts/handoff_design.tcl

set sdc_file     $::env(SDC)
set result_file  $::env(ARRIVAL_RESULT)
set corner       [lindex $corners 0]

if {[llength $corners] != 1} {
  error "handoff arrivals: one corner a session, not {$corners}"
}

# ---------------------------------------------------------------------------
# Helper's pins
# ---------------------------------------------------------------------------

# The mode's SDC with the sign-off helper, read behind the built tree as
# sign-off reads it, one corner a session
set ::clock_tree_built 1
source $sdc_file

# The helper records the pin of each call while the SDC is read
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),} $key -> clock
  set pin $::clock_arrival::chosen($key)
  if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
    error "handoff arrivals: $clock got two reference pins in $sdc_file"
  }
  dict set references $clock $pin
}
dict for {clock pin} $references {
  if {[lindex [at_mean_arrival $clock] end] ne $pin} {
    error "handoff arrivals: the reference pin of $clock moved after it was chosen"
  }
}

# Loads that the SDC set are timed from the second read, as in sign-off
read_parasitics

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

proc nanoseconds {seconds} {
  return [format %.6f [expr {$seconds * 1e9}]]
}

# A candidate is a register that the helper ranks: its clock pin sees the
# clock's rise upright. Arrivals are the helper's, midway between early
# and late. A pin whose name does not find exactly that pin again in an
# SDC is left out.
set stream [open $result_file w]
puts $stream [join [list session $level $::env(ARRIVAL_MODE) $corner \
  [dict get $corner_names $corner] $sdc_file] \t]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  puts $stream [join [list clock $clock [expr {[[get_clocks $clock] is_virtual] ? "virtual" : "real"}]] \t]
}
dict for {clock chosen} $references {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] != 1} {
    error "handoff arrivals: $clock has means {$means}, not one"
  }
  set candidates {}
  set unnamed 0
  dict for {pin unused} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set pin_name [get_full_name $pin]
    if {[regexp {[{}\\\s]} $pin_name] || [get_pins -quiet $pin_name] ne [list $pin]} {
      if {$pin eq $chosen} {
        error "handoff arrivals: the helper's pin $pin_name of $clock cannot be named in an SDC"
      }
      incr unnamed
      continue
    }
    dict set candidates $pin_name [nanoseconds [lindex [dict values [dict get $rising $name]] 0]]
  }
  puts $stream [join [list helper $clock [dict size $pins] [nanoseconds [lindex [dict values $means] 0]] \
    [get_full_name $chosen]] \t]
  foreach pin_name [lsort [dict keys $candidates]] {
    puts $stream [join [list arrival $clock $pin_name [dict get $candidates $pin_name]] \t]
  }
  puts "handoff arrivals: $clock has [dict size $candidates] candidates, $unnamed left out,\
    helper's pin [get_full_name $chosen]"
}
puts $stream end
close $stream
puts "handoff arrivals: wrote $result_file"
