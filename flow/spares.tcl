# ===========================================================================
# spares.tcl  Spare clusters, revision ties and free places
# ===========================================================================

# Spare cells of one cluster, by kind
set spare_kinds {
  nand2  sg13g2_nand2_1
  nand3  sg13g2_nand3_1
  nor2   sg13g2_nor2_1
  inv    sg13g2_inv_1
  ao21   sg13g2_a21oi_1
  mux2   sg13g2_mux2_1
  xor2   sg13g2_xor2_1
  buf    sg13g2_buf_1
  flop0  sg13g2_dfrbp_1
  flop1  sg13g2_dfrbp_1
}
set spare_tie_high sg13g2_tiehi
set spare_tie_low  sg13g2_tielo

# The flops' reset goes to the tie-high cell, every other input low
set spare_high_pins {RESET_B}

# Spare cells as a share of the level's cells, about ten to a cluster
set spare_share 0.02

# A tie cell drives at most the kit's default fanout of 8, so a cluster
# has as many tie-low cells as its low inputs need
set spare_tie_fanout 8

# Clusters for a level of the given cell count
proc spare_cluster_count {cells} {
  return [expr {max(1, int(round($::spare_share * $cells / [dict size $::spare_kinds])))}]
}

# Inputs of a cluster that go low and high
proc spare_tied_inputs {} {
  set low  0
  set high 0
  foreach master_name [dict values $::spare_kinds] {
    set master [[ord::get_db] findMaster $master_name]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] in $::spare_high_pins} {
        incr high
      } else {
        incr low
      }
    }
  }
  return [list $low $high]
}

# Tie cells of a cluster: tie-high, then tie-low cells
proc spare_tie_counts {} {
  lassign [spare_tied_inputs] low high
  return [list [expr {($high + $::spare_tie_fanout - 1) / $::spare_tie_fanout}] \
               [expr {($low + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]]
}

# Area in um2 of one cluster, ties included
proc spare_cluster_area {} {
  lassign [spare_tie_counts] high_ties low_ties
  set masters [dict values $::spare_kinds]
  lappend masters {*}[lrepeat $high_ties $::spare_tie_high] {*}[lrepeat $low_ties $::spare_tie_low]
  set area 0.0
  foreach master_name $masters {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Area in um2 that the spares of a level of the given cell count take
proc spare_area {cells} {
  return [expr {[spare_cluster_count $cells] * [spare_cluster_area]}]
}

# ---------------------------------------------------------------------------
# Revision ties
# ---------------------------------------------------------------------------

# Each of the ID register's bits 3:0 has a tie-high and a tie-low cell in a
# wrapper of its own under the register block, at the top only. A metal
# change picks one of the two for a new revision, so the cells sit together
# and stay fixed.
set revision_block   u_regs
set revision_pattern $revision_block.u_rev*
set revision_masters {sg13g2_tiehi sg13g2_tielo}
set revision_counts  {fde_branch 0 fde_top 8}

# ---------------------------------------------------------------------------
# Free places
# ---------------------------------------------------------------------------

# Boxes that fixed cells keep clear of, in database units: every blockage,
# soft and partial ones included, macros and partitions, fenced regions and
# cells fixed already; and the row segments by their bottom edge
proc free_place_setup {} {
  set block [ord::get_db_block]
  set ::keep_outs {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend ::keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend ::keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set ::row_segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
}

# Whether cells of the given width in the given number of rows fit at x y:
# their rows, widened by the margin, lie on row segments, and that box
# meets no keep-out
proc place_fits {x y width rows margin} {
  set row_units [database_units $::row_height]
  set left  [expr {$x - $margin}]
  set right [expr {$x + $width + $margin}]
  for {set row 0} {$row < $rows} {incr row} {
    set found 0
    set bottom [expr {$y + $row * $row_units}]
    if {[dict exists $::row_segments $bottom]} {
      foreach segment [dict get $::row_segments $bottom] {
        if {[lindex $segment 0] <= $left && $right <= [lindex $segment 1]} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      return 0
    }
  }
  set top [expr {$y + $rows * $row_units + $margin}]
  foreach keep_out $::keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {$left < $x1 && $x0 < $right && $y - $margin < $y1 && $y0 < $top} {
      return 0
    }
  }
  return 1
}

# Place nearest to a target, on the site and row grid, for cells of the
# given width in the given rows, inside a window; empty if none fits
proc nearest_place {x0 y0 x1 y1 target_x target_y width rows margin} {
  set core        [[ord::get_db_block] getCoreArea]
  set site_units  [database_units $::site_width]
  set row_units   [database_units $::row_height]
  set height      [expr {$rows * $row_units}]
  set step_x      [expr {4 * $site_units}]

  # Candidates four sites apart on every row, nearest first
  set candidates {}
  set y [expr {[$core yMin] + int(ceil(double($y0 - [$core yMin]) / $row_units)) * $row_units}]
  for {} {$y + $height <= $y1} {incr y $row_units} {
    set x [expr {[$core xMin] + int(ceil(double($x0 - [$core xMin]) / $step_x)) * $step_x}]
    for {} {$x + $width <= $x1} {incr x $step_x} {
      set dx [expr {double($x + $width / 2 - $target_x)}]
      set dy [expr {double($y + $height / 2 - $target_y)}]
      lappend candidates [list [expr {$dx * $dx + $dy * $dy}] $x $y]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x y
    if {[place_fits $x $y $width $rows $margin]} {
      return [list $x $y]
    }
  }
  return {}
}

# Middle value of a list of integers
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Orientation of the row whose bottom edge is at y
proc row_orient {y} {
  return [lindex [lindex [dict get $::row_segments $y] 0] 2]
}
