# ===========================================================================
# outline.tcl  Outlines held from one release to the next
# ===========================================================================

# The chip places both levels by their outlines and pins, so a release whose
# netlists change by a repair keeps the outlines of release 1.3 (FDE
# equalizer on IHP SG13G2: specification, section 10.3). The floorplan
# derives an outline from the netlist's area at 52% starting utilization,
# and then takes the held one in its place when the held one starts within
# held_tolerance of that utilization. Otherwise it stops, since the outline
# must then be planned again.
set held_outlines  {fde_branch {1244.64 831.60} fde_top {4039.68 1716.12}}
set held_tolerance 0.005

# Returns the held die width and height of a level, after checking the
# starting utilization that the held core gives
proc held_outline {level placed_area held_core_area aim} {
  global held_outlines held_tolerance
  set outline     [dict get $held_outlines $level]
  set utilization [expr {$placed_area / $held_core_area}]
  if {abs($utilization - $aim) > $held_tolerance} {
    error [format "floorplan: the held outline of %s starts at %.2f%%, more than %.1f points from %.0f%%" \
      $level [expr {100.0 * $utilization}] [expr {100.0 * $held_tolerance}] [expr {100.0 * $aim}]]
  }
  puts [format "floorplan: held outline %.2f x %.2f um starts at %.2f%%" \
    [lindex $outline 0] [lindex $outline 1] [expr {100.0 * $utilization}]]
  return $outline
}
