# ===========================================================================
# clock_drivers.tcl  Clock tree drivers sized up where edges are slow
# ===========================================================================

# The builder's estimate leaves out part of a long trunk wire: the solver's
# first trunk inverter read 0.224 ns at its input after placement and
# 0.257 ns routed, and an inverter of the input registers' trunk 0.177 ns
# and 0.315 ns, over the 0.25 ns limit. After the tree and again on the
# global routes, every tree cell whose input reads over 0.18 ns gets its
# driver sized up until it reads under, so that the routed tree keeps
# 25 ps under the limit. The balancing chains keep their size.
set trunk_slew 0.18
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics $clock_driver_estimate
  set drivers {}
  foreach cell [get_cells -quiet {clkbuf_* clkdly_*}] {
    foreach pin [get_pins -quiet [get_full_name $cell]/A] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set outputs [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {$slew > $trunk_slew && [llength $outputs] > 0} {
        dict set drivers [get_full_name [get_cells -of_objects $outputs]] $slew
      }
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  foreach driver [dict keys $drivers] {
    set master [get_property [get_lib_cells -of_objects [get_cells $driver]] name]
    if {![regexp {^(sg13g2_(?:inv|buf)_)(\d+)$} $master -> family size] || $size >= 16 ||
        [string match clkdly_* $driver]} {
      puts [format "clock tree: %s (%s) keeps its size, %.3f ns at its load" $driver $master [dict get $drivers $driver]]
      continue
    }
    replace_cell [get_cells $driver] ${family}[expr {2 * $size}]
    puts [format "clock tree: %s from %s to %s%d, %.3f ns at its load" $driver $master $family [expr {2 * $size}] \
      [dict get $drivers $driver]]
  }
}
