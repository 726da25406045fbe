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
