# ===========================================================================
# patch.tcl  The RTL's difference from the base, patched into the layout
# ===========================================================================

# The layout is built from the base netlist, the RTL before the repairs of
# release 1.3.3. This stage carries those repairs into the routed and
# repaired database. It rewires cells of the base and spare cells that the
# placement stage set aside, and where a level needs new cells, it places
# them in the room of fillers with every other cell fixed, so that the
# clock trees and the placement of every base cell stay those of the base.
# The edits of each level are in patch_LEVEL.tcl; this file holds what they
# share, places and routes what changed, and saves the stage.

set layout_corners {slow fast}
source $::env(FLOW_DIR)/kit.tcl
read_db $layout_dir/base.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/layers.tcl

set block [ord::get_db_block]

# Loads that a net may drive after an edit: the kit's default fanout limit
set patch_fanout_limit 8

# Setup slack that the repair of new cells aims at, above the base's worst
# final setup of 0.138 ns at the slow corner, which the eco stage reached
# aiming at 0.10 ns
set patch_setup_margin 0.20

# Nets whose pins changed, and the spares taken, with what each now does
set ::patch_nets   [dict create]
set ::patch_spares {}

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

proc patch_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no cell $name"
  }
  return $inst
}

proc patch_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "patch: [$inst getName]/$pin is not connected"
  }
  return $iterm
}

# The output pin that drives a net, or "" for a port or an undriven net
proc patch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Input pins of a net, the signal's loads
proc patch_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc patch_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Every net of the buffer tree from a root net, the root first
proc patch_tree_nets {root} {
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [patch_loads [lindex $nets $i]] {
      set inst [$iterm getInst]
      if {[patch_is_buffer $inst]} {
        lappend nets [[patch_iterm $inst X] getNet]
      }
    }
  }
  return $nets
}

# The root net of the buffer tree that drives a pin
proc patch_tree_root {iterm} {
  set net [$iterm getNet]
  while 1 {
    set driver [patch_driver $net]
    if {$driver eq "" || ![patch_is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[patch_iterm [$driver getInst] A] getNet]
  }
}

# Centre of a cell in database units
proc patch_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Manhattan distance in database units from a cell to the nearest pin of a net
proc patch_distance {inst net} {
  lassign [patch_centre $inst] x y
  set best ""
  foreach iterm [$net getITerms] {
    lassign [patch_centre [$iterm getInst]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Of the given nets, the nearest to a cell that has room for one more load
proc patch_nearest_net {inst nets} {
  set best ""
  set best_distance ""
  foreach net $nets {
    if {[llength [patch_loads $net]] >= $::patch_fanout_limit} {
      continue
    }
    set distance [patch_distance $inst $net]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "patch: no net with room for [$inst getName]"
  }
  return $best
}

# A net for one more load near a cell: the nearest of the given nets with
# room, or else a new buffer on the nearest of them, which takes over its
# load nearest the cell and leaves room beside it
set ::patch_buffers 0
proc patch_net_for {inst nets} {
  if {[catch {patch_nearest_net $inst $nets} net] == 0} {
    return $net
  }
  set best ""
  foreach candidate $nets {
    set distance [patch_distance $inst $candidate]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $candidate]
    }
  }
  set full [lindex $best 1]
  lassign [patch_centre $inst] x y
  set nearest ""
  foreach iterm [patch_loads $full] {
    lassign [patch_centre [$iterm getInst]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $iterm]
    }
  }
  set block [ord::get_db_block]
  set name patch_buffer_[incr ::patch_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  $buffer setLocation {*}[lmap value [patch_centre [[lindex $nearest 1] getInst]] {expr {$value}}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  patch_move [lindex $nearest 1] $net
  patch_move [$buffer findITerm A] $full
  patch_move [$buffer findITerm X] $net
  puts "patch: $name on the full net [$full getName] for [$inst getName]"
  return $net
}

# Moves a pin to another net; both nets are routed again
proc patch_move {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::patch_nets [$old getName] 1
    # A spare's tie net keeps its dont_touch
    set keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $keep
  }
  $iterm connect $net
  dict set ::patch_nets [$net getName] 1
}

# Takes a spare cell for a new use, with the reason recorded
proc patch_take_spare {name use} {
  set inst [patch_inst $name]
  if {[lsearch -exact $::patch_spares $name] >= 0} {
    error "patch: spare $name taken twice"
  }
  lappend ::patch_spares $name
  dict set ::patch_uses $name $use
  $inst setDoNotTouch 0
  return $inst
}

# The spares of one kind, nearest first, that no edit has taken
proc patch_free_spares {kind inst} {
  lassign [patch_centre $inst] x y
  set found {}
  foreach spare [[ord::get_db_block] getInsts] {
    set name [$spare getName]
    if {![regexp "^spare_\\d+_$kind\$" $name] || [lsearch -exact $::patch_spares $name] >= 0} {
      continue
    }
    lassign [patch_centre $spare] sx sy
    lappend found [list [expr {abs($sx - $x) + abs($sy - $y)}] $name]
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# ---------------------------------------------------------------------------
# Edits, routing and the stage's database
# ---------------------------------------------------------------------------

set ::patch_uses  [dict create]
set ::patch_swept {}
source tools/patch_route.tcl

# Fillers stay fixed while the router's session is open, so that it leaves
# them in place
proc patch_is_filler {inst} {
  return [regexp {^sg13g2_(fill|decap)_} [[$inst getMaster] getName]]
}
set filler_status [dict create]
foreach inst [$block getInsts] {
  if {[patch_is_filler $inst]} {
    dict set filler_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
  }
}
patch_route_open

# Cells of the base, but for the fillers, stay where they are while the
# new cells find places
set base_status [dict create]
foreach inst [$block getInsts] {
  if {![patch_is_filler $inst]} {
    dict set base_status [$inst getName] [$inst getPlacementStatus]
  }
}
source $::env(FLOW_DIR)/patch_$level.tcl

# Spares keep their dont_touch once wired
foreach name $::patch_spares {
  [patch_inst $name] setDoNotTouch 1
}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_status $name]} {
    $inst setPlacementStatus LOCKED
  } elseif {![patch_is_filler $inst]} {
    lappend added $name
  }
}
puts [format "patch: %d nets rewired, %d spare cells taken, %d cells added, %d removed" \
  [dict size $::patch_nets] [llength $::patch_spares] [llength $added] [llength $::patch_swept]]

# New cells: the fillers around their first places give way, within a
# margin of the box of those places, and the legalizer places them there
# with every other cell fixed
set patch_room_margin 30.0
if {[llength $added] > 0} {
  set xs {}
  set ys {}
  foreach name $added {
    lassign [patch_centre [$block findInst $name]] x y
    lappend xs $x
    lappend ys $y
  }
  set margin [database_units $patch_room_margin]
  set left   [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
  set right  [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
  set bottom [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
  set top    [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
  set cleared 0
  foreach inst [$block getInsts] {
    if {![patch_is_filler $inst]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      dict unset filler_status [$inst getName]
      lappend ::patch_swept [$inst getName]
      odb::dbInst_destroy $inst
      incr cleared
    }
  }
  puts [format "patch: %d fillers cleared in (%.1f, %.1f) to (%.1f, %.1f) um" $cleared \
    [microns $left] [microns $bottom] [microns $right] [microns $top]]
  detailed_placement
}
patch_route_close [dict keys $::patch_nets]

# New cells are repaired for setup on the slow corner's extraction, aiming
# at the margin above
if {[llength $added] > 0} {
  source $::env(FLOW_DIR)/corner_spef.tcl
  write_corner_rules $platform_dir/IHP_rcx_patterns.rules slow $layout_dir/patch_slow.rules
  set added_nets [lsearch -all -inline -glob [lmap net [$block getNets] {$net getName}] patch_*]
  patch_repair $added $added_nets $layout_dir/patch_slow.rules $patch_setup_margin
}
dict for {name status} $base_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}
dict for {name status} $filler_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}

# Filler cells in the room that the new cells left, as in the route stage
if {[llength $added] > 0} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
}

check_placement -verbose
source $::env(FLOW_DIR)/supply_check.tcl
save_stage patch

# The spares taken and their uses, for the spare cell check
set stream [open $layout_dir/patch.spares w]
foreach name $::patch_spares {
  puts $stream "$name\t[dict get $::patch_uses $name]"
}
close $stream

# The base's cells that the patch removed
set stream [open $layout_dir/patch.removed w]
foreach name $::patch_swept {
  puts $stream $name
}
close $stream

# Violations left by the router, one entry of the report each
detailed_route -check_only -output_drc $layout_dir/patch_check.rpt
set report [open $layout_dir/patch_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "patch: $violations router violations"
if {$violations > 0} {
  error "patch: $violations router violations, listed in $layout_dir/patch_check.rpt"
}
