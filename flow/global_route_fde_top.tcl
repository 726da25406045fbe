# ===========================================================================
# global_route_fde_top.tcl  Top route capacity and diodes at the branches
# ===========================================================================

# ---------------------------------------------------------------------------
# Route capacity
# ---------------------------------------------------------------------------

# The strip's Metal2 and Metal3 overflowed at the layers' adjustments of
# the branch, beside the memory stacks, so the top keeps less in reserve
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-$signal_top_layer 0.1

# Routes by congestion alone, in the first route and in the incremental
# ones that follow. With each net weighted by its slack, the late nets kept
# their shortest paths over the memories and round the stacks' corners,
# and the route ended with those edges over their capacity. The repairs on
# the global routes then mend timing on the routes as they are.
set route_options {-critical_nets_percentage 0}

# ---------------------------------------------------------------------------
# Diodes
# ---------------------------------------------------------------------------

# A diode beside each input pin of a branch, and beside each gate that a
# branch output drives, placed roughly and then legalized
set block       [ord::get_db_block]
set diode       [[ord::get_db] findMaster sg13g2_antennanp]
set core        [$block getCoreArea]
set diode_count 0

proc place_diode {net x y} {
  global block diode core diode_count
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$diode getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$diode getHeight]))}]
  set inst [odb::dbInst_create $block $diode "branch_diode_$diode_count"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diode_count
}

# Inputs: just outside the pin, on the strip's or channel's side
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fde_branch"} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || ![$iterm isInputSignal]} {
      continue
    }
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x   [$pin xCenter]
    set y   [$pin yCenter]
    if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
      set x [expr {[$box xMin] - [database_units 3.0]}]
    } else {
      set x [expr {[$box xMax] + [database_units 1.0]}]
    }
    place_diode $net $x $y
  }

  # Outputs: beside each gate on the net
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach sink [$net getITerms] {
      set gate [$sink getInst]
      if {$gate eq $inst || ![$sink isInputSignal] || [[$gate getMaster] isBlock]} {
        continue
      }
      lassign [$gate getLocation] x y
      place_diode $net [expr {$x + [[$gate getMaster] getWidth]}] $y
    }
  }
}
puts "antenna: $diode_count diodes at the branches' edges"

global_connect
detailed_placement
check_placement -verbose
