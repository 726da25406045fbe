# ===========================================================================
# global_repair_fde_top.tcl  Top slew margin and port buffers on the routes
# ===========================================================================

# Sign-off's slow corner with maximum RC put two long nets of the strip
# 1% over the slew limit, so the top repairs slew with a margin
repair_design -slew_margin 10 -cap_margin 10

# A port whose buffer the timing repair removed gets one again
proc logic_pins {net direction} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {![get_property $cell is_buffer] && ![string match sg13g2_antenna* [get_name $cell]]} {
      lappend pins $pin
    }
  }
  return $pins
}
set port_buffers 0
foreach {ports direction} [list [all_inputs -no_clocks] input [all_outputs] output] {
  foreach port $ports {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq "" || [llength [logic_pins $net $direction]] == 0} {
      continue
    }
    set name [regsub -all {[][]} [get_full_name $port] _]
    insert_buffer -net [get_full_name $net] -buffer_cell sg13g2_buf_4 -buffer_name ${name}port
    incr port_buffers
  }
}
puts "ports: $port_buffers buffers put back"

# Hold again, since the stronger drivers speed up paths into the memories
repair_timing -hold -hold_margin 0.15
