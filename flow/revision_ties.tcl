# ===========================================================================
# revision_ties.tcl  Revision tie cells fixed beside the register block
# ===========================================================================

source $::env(FLOW_DIR)/spares.tcl

set block [ord::get_db_block]
set revision_count [dict get $revision_counts $level]

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

set ties        {}
set other_ties  {}
set block_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $revision_block.* $name]} {
    continue
  }
  if {[[$inst getMaster] getName] ni $revision_masters} {
    lappend block_cells $inst
  } elseif {[string match $revision_pattern $name]} {
    lappend ties $inst
  } else {
    lappend other_ties $name
  }
}
set high 0
foreach inst $ties {
  incr high [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi"}]
}
puts [format "revision ties: %d tie cells match %s, %d high and %d low; %d other tie cells under %s" \
  [llength $ties] $revision_pattern $high [expr {[llength $ties] - $high}] [llength $other_ties] $revision_block]
if {[llength $ties] != $revision_count || 2 * $high != $revision_count} {
  error "revision ties: expected $revision_count tie cells under $revision_pattern, half of them high,\
    found [llength $ties] with $high high"
}
if {[llength $other_ties] > 0} {
  error "revision ties: tie cells under $revision_block outside $revision_pattern: [lrange $other_ties 0 7]"
}
if {$revision_count == 0} {
  return
}
if {[llength $block_cells] == 0} {
  error "revision ties: no cells of $revision_block"
}

# ---------------------------------------------------------------------------
# Place
# ---------------------------------------------------------------------------

# In one row in the order of their names, at the free place nearest the
# median of the register block's cells, a row height clear of keep-outs
set xs {}
set ys {}
foreach inst $block_cells {
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set target_x [median $xs]
set target_y [median $ys]

set names {}
foreach inst $ties {
  lappend names [$inst getName]
}
set names [lsort -dictionary $names]
set width 0
foreach inst $ties {
  incr width [[$inst getMaster] getWidth]
}

# The window round the median doubles until a place is found
free_place_setup
set core   [$block getCoreArea]
set reach  [expr {4 * $width}]
set place  {}
while {[llength $place] == 0} {
  set place [nearest_place \
    [expr {max([$core xMin], $target_x - $reach)}] [expr {max([$core yMin], $target_y - $reach)}] \
    [expr {min([$core xMax], $target_x + $reach)}] [expr {min([$core yMax], $target_y + $reach)}] \
    $target_x $target_y $width 1 [database_units $row_height]]
  if {$reach > [$core dx] && $reach > [$core dy]} {
    break
  }
  set reach [expr {2 * $reach}]
}
if {[llength $place] == 0} {
  error "revision ties: no free row for $revision_count tie cells"
}
lassign $place x y
foreach name $names {
  set inst [$block findInst $name]
  $inst setOrient [row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr x [[$inst getMaster] getWidth]
}
set_dont_touch [get_cells $names]
puts [format "revision ties: fixed at (%.2f, %.2f) um, %.1f um from the median of %d cells of %s" \
  [microns [lindex $place 0]] [microns $y] \
  [microns [expr {hypot([lindex $place 0] + $width / 2 - $target_x, $y - $target_y)}]] \
  [llength $block_cells] $revision_block]
