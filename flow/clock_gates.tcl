# ===========================================================================
# clock_gates.tcl  Coarse clock gates at the core clock's entry
# ===========================================================================

# The coarse gates are the clock gates that the core clock port drives
# without a gate between, but for the memory test's gate (kit.tcl). Each is placed beside the port's pin with the
# register of its enable next to it, and both are held there, so that the
# tree ahead of the gates stays short and each gate's subtree carries its
# unit's trunk.
set block       [ord::get_db_block]
set clock_port  [$block findBTerm clk_core]
set clock_net   [$clock_port getNet]
set gate_places {}

set register_names {}
foreach cell [all_registers -cells] {
  dict set register_names [get_full_name $cell] 1
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc input_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

foreach iterm [$clock_net getITerms] {
  set gate   [$iterm getInst]
  set master [[$gate getMaster] getName]
  if {![dict exists $clock_gate_enable_pins $master] || [memory_test_gate $gate]} {
    continue
  }
  set enable_net [[$gate findITerm [dict get $clock_gate_enable_pins $master]] getNet]
  set register [net_driver $enable_net]

  # A register that resets to 1 is stored inverted, with an inverter after it
  while {$register ne "" && ![dict exists $register_names [$register getName]]} {
    set lib_cell [get_lib_cells -of_objects [get_cells [$register getName]]]
    if {![get_property $lib_cell is_inverter] && ![get_property $lib_cell is_buffer]} {
      break
    }
    set register [net_driver [[lindex [input_iterms $register] 0] getNet]]
  }
  if {$register eq "" || ![dict exists $register_names [$register getName]]} {
    error "floorplan: the enable of clock gate [$gate getName] comes from no register"
  }
  lappend gate_places $gate $register
}
if {[llength $gate_places] == 0} {
  error "floorplan: clk_core drives no clock gate"
}

# Width that an instance takes once its flop is swapped for a scan flop
proc placed_width {inst} {
  set name [[$inst getMaster] getName]
  if {[dict exists $::scan_masters $name]} {
    set name [dict get $::scan_masters $name]
  }
  return [[[ord::get_db] findMaster $name] getWidth]
}

# Rows at the pin's edge of the core, nearest first. A row holds two pairs,
# one on each side of the pin, with two free sites round each cell.
set pin_box   [$clock_port getBBox]
set pin_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y     [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set core      [$block getCoreArea]
set site      [database_units $site_width]
set gap       [expr {2 * $site}]
set pair_room 0
foreach {gate register} $gate_places {
  set width [expr {[placed_width $gate] + [placed_width $register] + 3 * $gap}]
  set pair_room [expr {max($pair_room, $width)}]
}
set pair_room [expr {int(ceil(double($pair_room) / $site)) * $site}]

set distances {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$pin_y <= [$core yMin]} {
    set distance [expr {[$box yMin] - [$core yMin]}]
    set left     [expr {$pin_x - $pair_room}]
  } elseif {$pin_x >= [$core xMax]} {
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    set left     [expr {[$core xMax] - 2 * $pair_room}]
  } else {
    error "floorplan: the clk_core pin is on neither the south nor the east edge"
  }
  set left [expr {[$box xMin] + (($left - [$box xMin]) / $site) * $site}]
  if {$left >= [$box xMin] && $left + 2 * $pair_room <= [$box xMax]} {
    lappend distances [list $distance $row $left]
  }
}
set rows [lsort -integer -index 0 $distances]
if {2 * [llength $rows] < [llength $gate_places] / 2} {
  error "floorplan: too few free rows beside the clk_core pin for the clock gates"
}

set slot 0
foreach {gate register} $gate_places {
  lassign [lindex $rows [expr {$slot / 2}]] distance row left
  set x [expr {$left + ($slot % 2) * $pair_room + $gap}]
  set y [[$row getBBox] yMin]
  puts [format "floorplan: clock gate %s and enable register %s at (%.2f, %.2f) um" \
    [$gate getName] [$register getName] [microns $x] [microns $y]]
  foreach inst [list $gate $register] {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group removeInst $inst
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [placed_width $inst] + $gap}]
  }
  incr slot
}
