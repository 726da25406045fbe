# ===========================================================================
# patch_fde_top.tcl  The top's repair: the sequencer's arm test and settle
# ===========================================================================

# Two changes of fde_seq (FDE equalizer on IHP SG13G2: specification,
# section 5.2):
#
# - An arm request is tested against the block index after the cycle's
#   action, block_index_next, in place of block_index_q. That index comes
#   late in the cycle, after the action's logic, and the base's test
#   ripples through all 16 bits behind it: fed with block_index_next from
#   spare cells, the test missed setup by 2.7 ns at the slow corner. The
#   arm registers therefore take the logic that synthesis gives them from
#   this RTL, 192 gates read from the synthesized netlist by
#   scripts/patch_cone.py. Its gates are placed beside the sequencer in
#   the room of filler cells, its edge nets come from the base's registers,
#   and the base's gates that then drive nothing go.
# - The settle register takes no action in the cycle after an arm request:
#   a spare multiplexer passes its old data, or 0 while arm_pulse is high.

# Registers, latches, clock gates and macros end the logic cones
proc top_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]]}]
}

set settled_pattern {^u_seq\.settled_q}
set pulse_pattern   {^u_regs\.arm_pulse_q}

proc top_registers {pattern} {
  return [lsearch -all -inline -regexp [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
}

set settled [top_registers $settled_pattern]
set pulse   [top_registers $pulse_pattern]
if {[llength $settled] != 1 || [llength $pulse] != 1} {
  error "patch: [llength $settled] settle and [llength $pulse] arm pulse registers found, not 1 and 1"
}

# ---------------------------------------------------------------------------
# The arm test's logic
# ---------------------------------------------------------------------------

source $layout_dir/patch_cone.tcl
set cone_prefix patch_

# A cell of the base by its netlist name, whose brackets the database may
# hold escaped
proc top_base_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "patch: no cell $name in the base"
}

# The new gates, first at the arm registers' centre
set targets [lmap name $cone_targets {top_base_inst $name}]
set sum_x 0
set sum_y 0
foreach inst $targets {
  lassign [patch_centre $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $targets]}]
set centre_y [expr {$sum_y / [llength $targets]}]
set new_cells [dict create]
foreach {name master_name pins} $cone_cells {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $cone_prefix[string trim $name _]]
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
  dict set new_cells $name [list $inst $pins]
}

# Nets that the new gates drive
set new_nets [dict create]
dict for {name entry} $new_cells {
  lassign $entry inst pins
  foreach {pin net} $pins {
    if {[[[$inst getMaster] findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict set new_nets $net [odb::dbNet_create $block $cone_prefix[string trim $net _]]
    }
  }
}

# Each gate goes to the middle of the base cells that it reads or drives,
# a few rounds over the new gates, whose places follow from each other
set edge_cells [dict create]
set edge_pins  [dict create]
foreach {net kind owner pin} $cone_inputs {
  if {$kind ne "pin"} {
    error "patch: the arm test reads the port $owner, which the patch does not handle"
  }
  dict set edge_cells $net [top_base_inst $owner]
  dict set edge_pins $net $pin
}
set target_nets [dict create]
foreach {owner pin net} $cone_outputs {
  dict lappend target_nets $net [top_base_inst $owner]
}
for {set round 0} {$round < 8} {incr round} {
  dict for {name entry} $new_cells {
    lassign $entry inst pins
    set xs {}
    set ys {}
    foreach {pin net} $pins {
      set others {}
      if {[dict exists $edge_cells $net]} {
        lappend others [dict get $edge_cells $net]
      }
      if {[dict exists $target_nets $net]} {
        lappend others {*}[dict get $target_nets $net]
      }
      foreach {other_name other_entry} $new_cells {
        if {$other_name ne $name && [lsearch -exact [lindex $other_entry 1] $net] >= 0} {
          lappend others [lindex $other_entry 0]
        }
      }
      foreach other $others {
        lassign [patch_centre $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    }
  }
}

# The arm registers' data pins take the new logic
set old_data {}
foreach {owner pin net} $cone_outputs {
  set iterm [patch_iterm [top_base_inst $owner] $pin]
  lappend old_data [$iterm getNet]
  patch_move $iterm [dict get $new_nets $net]
}

# The base's gates that drive nothing now go, back from the old data nets,
# before the new gates take their loads on the base's nets
set swept {}
set stack [lmap net $old_data {$net getName}]
while {[llength $stack] > 0} {
  set net [$block findNet [lindex $stack end]]
  set stack [lrange $stack 0 end-1]
  if {$net eq "NULL" || [llength [patch_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [patch_driver $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {[top_sequential $inst] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
    continue
  }
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net &&
        ([llength [patch_loads [$iterm getNet]]] > 0 || [llength [[$iterm getNet] getBTerms]] > 0)} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input [$iterm getNet]
      dict set ::patch_nets [$input getName] 1
      lappend stack [$input getName]
    }
  }
  lappend swept [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set ::patch_swept $swept

# Edge nets from the base: the register's output net, or the nearest net
# of its buffer tree with room for a load
dict for {name entry} $new_cells {
  lassign $entry inst pins
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[dict exists $new_nets $net]} {
      patch_move $iterm [dict get $new_nets $net]
      continue
    }
    set source [patch_iterm [dict get $edge_cells $net] [dict get $edge_pins $net]]
    patch_move $iterm [patch_net_for $inst [patch_tree_nets [$source getNet]]]
  }
}

puts [format "patch: the arm test's %d gates from synthesis replace %d gates of the base" \
  [dict size $new_cells] [llength $swept]]

# ---------------------------------------------------------------------------
# The settle register
# ---------------------------------------------------------------------------

# A spare multiplexer of the nearest cluster: A0 the old data, A1 its tie
# low, S the arm pulse's net of the base nearest to it with room for a load
set settled_inst [patch_inst [lindex $settled 0]]
set settled_data [patch_iterm $settled_inst D]
set old_data     [$settled_data getNet]
set mux_name     [lindex [patch_free_spares mux2 $settled_inst] 0]
if {$mux_name eq ""} {
  error "patch: no spare multiplexer left for the settle register"
}
set mux [patch_take_spare $mux_name "u_seq settled_q data, 0 while arm_pulse is high"]
set pulse_nets [patch_tree_nets [[patch_iterm [patch_inst [lindex $pulse 0]] Q] getNet]]
set pulse_net  [patch_nearest_net $mux $pulse_nets]
set pulse_distance [patch_distance $mux $pulse_net]
set settle_net [odb::dbNet_create $block patch_settled_next]
patch_move [patch_iterm $mux A0] $old_data
patch_move [patch_iterm $mux S] $pulse_net
patch_move [$mux findITerm X] $settle_net
patch_move $settled_data $settle_net
puts [format "patch: settle register's data through spare %s, select from %s, %.1f um away" $mux_name \
  [$pulse_net getName] [microns $pulse_distance]]
