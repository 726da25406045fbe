# ===========================================================================
# utilization.tcl  Area of one level's database over its core
# ===========================================================================

set layout_corners {}
source $::env(FLOW_DIR)/kit.tcl
read_db $::env(CHECK_DB)

set block  [ord::get_db_block]
set stage  $::env(CHECK_STAGE)
set result [open $::env(CHECK_RESULT) w]

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

lassign [box_microns [$block getDieArea]]  die_left die_bottom die_right die_top
lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top
set die_width   [expr {$die_right - $die_left}]
set die_height  [expr {$die_top - $die_bottom}]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
if {$die_width <= 0 || $die_height <= 0 || $core_width <= 0 || $core_height <= 0} {
  error "utilization: [$block getName] has no die or no rows"
}

# ---------------------------------------------------------------------------
# Areas
# ---------------------------------------------------------------------------

# Filler cells are free room; the kit's memories are macros, and any other
# block is a hardened partition, whose outline is taken off the core
set cell_count     0
set cell_area      0.0
set filler_area    0.0
set macro_area     0.0
set partitions     {}
set scan_area      0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master getType] eq "CORE_SPACER"} {
    set filler_area [expr {$filler_area + $area}]
  } elseif {[$master getName] in $memory_masters} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isBlock]} {
    lappend partitions $inst
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_masters [$master getName]]} {
      set scan_master [[ord::get_db] findMaster [dict get $scan_masters [$master getName]]]
      set scan_area [expr {$scan_area + [master_area $scan_master] - $area}]
    }
  }
}

# The floorplan allows delay cells on every memory input that logic
# drives, for the memories' hold requirement, one a input in the branch
# and two at the top
set memory_inputs 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $memory_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver_master ""
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver_master [[[$net_iterm getInst] getMaster] getName]
      }
    }
    if {![string match sg13g2_tie* $driver_master]} {
      incr memory_inputs
    }
  }
}
set hold_cells [dict get {fde_branch 1 fde_top 2} [$block getName]]
set hold_area [expr {$hold_cells * $memory_inputs * [master_area [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]]}]

# The floorplan also allows for the spare clusters that placement adds to
# the netlist's cells; the final database holds them among its cells
source $::env(FLOW_DIR)/spares.tcl
set spare_area 0.0
if {$stage eq "floorplan"} {
  set spare_area [spare_area $cell_count]
}

# ---------------------------------------------------------------------------
# Room of the level
# ---------------------------------------------------------------------------

# The core, less the partitions at the top. The strip is the core's width
# between the west and east partitions, the room that the top's floorplan
# sizes; the channels between the partitions lie outside it.
set core_area   [expr {$core_width * $core_height}]
set partition_area 0.0
set strip_left  $core_left
set strip_right $core_right
foreach inst $partitions {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set partition_area [expr {$partition_area + ($x1 - $x0) * ($y1 - $y0)}]
  if {($x0 + $x1) / 2.0 < ($core_left + $core_right) / 2.0} {
    set strip_left [expr {max($strip_left, $x1)}]
  } else {
    set strip_right [expr {min($strip_right, $x0)}]
  }
}
set free_area  [expr {$core_area - $partition_area}]
set strip_area [expr {($strip_right - $strip_left) * $core_height}]

puts $result [list level       [$block getName] $stage]
puts $result [list die         $die_width $die_height]
puts $result [list core        $core_width $core_height $core_area]
puts $result [list partitions  [llength $partitions] $partition_area]
puts $result [list beside      $free_area]
puts $result [list strip       [expr {$strip_right - $strip_left}] $strip_area]
puts $result [list cells       $cell_area]
puts $result [list fillers     $filler_area]
puts $result [list memories    $macro_area]
puts $result [list scan        $scan_area]
puts $result [list hold        $memory_inputs $hold_area]
puts $result [list spares      $spare_area]
close $result
puts [format "utilization: %s %s, cells %.0f um2, memories %.0f um2, core %.0f um2 beside %d partitions" \
  [$block getName] $stage $cell_area $macro_area $free_area [llength $partitions]]
