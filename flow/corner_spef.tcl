# ===========================================================================
# corner_spef.tcl  Nominal extraction scaled to one corner
# ===========================================================================

# Writes the nominal SPEF with its capacitance unit scaled by the corner's
# factor of rc_scales, and reads it for that corner
proc read_corner_spef {nominal corner output} {
  global rc_scales layout_corners
  set stream [open $nominal]
  set spef [read $stream]
  close $stream
  if {![regexp -line -indices {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $spef line value unit]} {
    error "corner_spef: no capacitance unit in $nominal"
  }
  set scale  [dict get $rc_scales $corner]
  set scaled [format "*C_UNIT %.6g %s" [expr {[string range $spef {*}$value] * $scale}] [string range $spef {*}$unit]]
  set stream [open $output w]
  puts -nonewline $stream [string replace $spef {*}$line $scaled]
  close $stream
  if {[llength $layout_corners] > 1} {
    read_spef -corner $corner $output
  } else {
    read_spef $output
  }
}

# Writes the platform's extraction rules with the capacitance of every table
# scaled by the corner's factor. Table lines hold distance, coupling, fringe
# and resistance, and those of RESOVER, which hold no capacitance, stay as
# read.
proc write_corner_rules {nominal corner output} {
  global rc_scales
  set scale [dict get $rc_scales $corner]
  set stream [open $nominal]
  set lines [split [read $stream] \n]
  close $stream
  set section {}
  set scaled 0
  set rules {}
  foreach line $lines {
    regexp {^Metal\s+\d+\s+(\S+)} $line -> section
    if {$section ne "RESOVER"
        && [regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> distance coupling fringe resistance]
        && [string is double -strict $distance]} {
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
      incr scaled
    }
    lappend rules $line
  }
  if {$scaled == 0} {
    error "corner_spef: no capacitance tables in $nominal"
  }
  set stream [open $output w]
  puts -nonewline $stream [join $rules \n]
  close $stream
}
