# ===========================================================================
# spare_cells.tcl  Spare cell clusters tied off near the logic
# ===========================================================================

source $::env(FLOW_DIR)/spares.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Count
# ---------------------------------------------------------------------------

# Standard cells of the level as placed and stitched, partitions, memories
# and fillers aside
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    error "spares: [$inst getName] is in the design already"
  }
  lappend logic_cells $inst
}

# As many clusters as the floorplan's outline allowed for, from the cells of
# the synthesized netlist
set basis [odb::dbIntProperty_find $block spare_basis]
if {$basis eq "NULL"} {
  error "spares: the floorplan left no cell count for the spares"
}
set basis_cells   [$basis getValue]
set cluster_count [spare_cluster_count $basis_cells]
lassign [spare_tie_counts] high_ties low_ties
set spare_count [expr {$cluster_count * [dict size $spare_kinds]}]
puts [format "spares: %d synthesized and %d placed cells, %d clusters of %d spare cells, %d tie-high and %d tie-low cells" \
  $basis_cells [llength $logic_cells] $cluster_count [dict size $spare_kinds] $high_ties $low_ties]
puts [format "spares: %d spare cells, %.2f%% of the synthesized cells, %.0f um2 with their ties" \
  $spare_count [expr {100.0 * $spare_count / $basis_cells}] [expr {$cluster_count * [spare_cluster_area]}]]

# ---------------------------------------------------------------------------
# Cluster shape
# ---------------------------------------------------------------------------

# A row of the cluster for each flop, every cell added to the shortest row,
# widest first; offsets in database units from the cluster's corner
set members {}
dict for {kind master_name} $spare_kinds {
  lappend members $kind $master_name
}
for {set tie 0} {$tie < $high_ties} {incr tie} {
  lappend members tiehi$tie $spare_tie_high
}
for {set tie 0} {$tie < $low_ties} {incr tie} {
  lappend members tielo$tie $spare_tie_low
}
set sized {}
foreach {kind master_name} $members {
  lappend sized [list $kind $master_name [[[ord::get_db] findMaster $master_name] getWidth]]
}
set cluster_rows [expr {max(1, [llength [lsearch -all [dict keys $spare_kinds] flop*]])}]
set row_fill [lrepeat $cluster_rows 0]
set offsets {}
foreach member [lsort -integer -decreasing -index 2 $sized] {
  lassign $member kind master_name width
  set row 0
  for {set index 1} {$index < $cluster_rows} {incr index} {
    if {[lindex $row_fill $index] < [lindex $row_fill $row]} {
      set row $index
    }
  }
  dict set offsets $kind [list $master_name [lindex $row_fill $row] $row]
  lset row_fill $row [expr {[lindex $row_fill $row] + $width}]
}
set site_units     [database_units $site_width]
set row_units      [database_units $row_height]
set cluster_width  [expr {int(ceil(double([tcl::mathfunc::max {*}$row_fill]) / $site_units)) * $site_units}]
set cluster_height [expr {$cluster_rows * $row_units}]

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# Memory channels, the branch's pocket, the top's channels, mouths and
# corner zones are blockages. A cluster keeps its own height clear of them
# and of macros, partitions, fenced regions and fixed cells, so that the
# cells that it pushes aside in legalization stay out of them too.
free_place_setup
set margin $cluster_height
set row_area 0.0
dict for {y segments} $row_segments {
  foreach segment $segments {
    set row_area [expr {$row_area + [microns [expr {[lindex $segment 1] - [lindex $segment 0]}]] * $row_height}]
  }
}

# A grid over the core, with one region for each cluster over the rows'
# area to start. Each region that holds cells offers the place nearest the
# median of its cells inside it. The grid is refined until enough regions
# offer a place, and the regions with the most cells take the clusters.
set core [$block getCoreArea]
set centres {}
foreach inst $logic_cells {
  set box [$inst getBBox]
  lappend centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set side [expr {sqrt($row_area / $cluster_count)}]
while 1 {
  set side_units [database_units $side]
  set columns [expr {int(ceil(double([$core dx]) / $side_units))}]
  set rows    [expr {int(ceil(double([$core dy]) / $side_units))}]
  set region_cells [dict create]
  foreach {x y} $centres {
    set column [expr {min($columns - 1, ($x - [$core xMin]) / $side_units)}]
    set row    [expr {min($rows - 1, ($y - [$core yMin]) / $side_units)}]
    dict lappend region_cells [list $column $row] $x $y
  }
  set offers {}
  dict for {region coordinates} $region_cells {
    lassign $region column row
    set xs {}
    set ys {}
    foreach {x y} $coordinates {
      lappend xs $x
      lappend ys $y
    }
    set x0 [expr {[$core xMin] + $column * $side_units}]
    set y0 [expr {[$core yMin] + $row * $side_units}]
    set place [nearest_place $x0 $y0 [expr {min($x0 + $side_units, [$core xMax])}] \
      [expr {min($y0 + $side_units, [$core yMax])}] [median $xs] [median $ys] \
      $cluster_width $cluster_rows $margin]
    if {[llength $place] > 0} {
      lappend offers [list [llength $xs] $column $row {*}$place]
    }
  }
  if {[llength $offers] >= $cluster_count} {
    break
  }
  if {$side < 2.0 * [microns $cluster_width]} {
    error [format "spares: only %d regions of %.0f um offer a place, %d clusters needed" \
      [llength $offers] $side $cluster_count]
  }
  set side [expr {$side * 0.95}]
}
set chosen [lrange [lsort -integer -decreasing -index 0 $offers] 0 [expr {$cluster_count - 1}]]
set chosen [lsort -integer -index 2 [lsort -integer -index 1 $chosen]]
puts [format "spares: grid of %d x %d regions of %.0f um, %d offer a place, the %d with most cells taken" \
  $columns $rows $side [llength $offers] $cluster_count]

# ---------------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------------

# Cells are fixed in their cluster and kept from every repair. Inputs are
# tied off and outputs left open. The clock pins are tied low, so that the
# flops stay off the clock trees, and the chains are stitched already.
set plan [open $layout_dir/spares.plan w]
puts $plan [list level $level]
puts $plan [list cells $basis_cells]
puts $plan [list clusters $cluster_count]
puts $plan [list kinds {*}$members]
puts $plan [list high_pins {*}$spare_high_pins]

set spare_cells {}
set spare_nets  {}
set cluster 0
foreach offer $chosen {
  lassign $offer region_count column row x y
  set prefix spare_$cluster
  dict for {kind place} $offsets {
    lassign $place master_name offset row_index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$kind]
    set bottom [expr {$y + $row_index * $row_units}]
    $inst setOrient [row_orient $bottom]
    $inst setLocation [expr {$x + $offset}] $bottom
    $inst setPlacementStatus FIRM
    lappend spare_cells ${prefix}_$kind
  }

  # Tie nets, each low one filled to the fanout limit in turn
  set high_nets {}
  for {set tie 0} {$tie < $high_ties} {incr tie} {
    set net [odb::dbNet_create $block ${prefix}_high$tie]
    [[$block findInst ${prefix}_tiehi$tie] findITerm L_HI] connect $net
    lappend high_nets $net
    lappend spare_nets ${prefix}_high$tie
  }
  set low_nets {}
  for {set tie 0} {$tie < $low_ties} {incr tie} {
    set net [odb::dbNet_create $block ${prefix}_low$tie]
    [[$block findInst ${prefix}_tielo$tie] findITerm L_LO] connect $net
    lappend low_nets $net
    lappend spare_nets ${prefix}_low$tie
  }
  set low_loads  0
  set high_loads 0
  foreach kind [dict keys $spare_kinds] {
    foreach iterm [[$block findInst ${prefix}_$kind] getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] in $spare_high_pins} {
        $iterm connect [lindex $high_nets [expr {$high_loads / $spare_tie_fanout}]]
        incr high_loads
      } else {
        $iterm connect [lindex $low_nets [expr {$low_loads / $spare_tie_fanout}]]
        incr low_loads
      }
    }
  }
  puts $plan [list cluster $cluster $region_count [microns $x] [microns $y] \
    [microns [expr {$x + $cluster_width}]] [microns [expr {$y + $cluster_height}]]]
  incr cluster
}
close $plan

set_dont_touch [get_cells $spare_cells]
set_dont_touch [get_nets $spare_nets]
global_connect
puts [format "spares: %d cells in %d clusters of %.2f x %.2f um, plan in %s" \
  [llength $spare_cells] $cluster_count [microns $cluster_width] [microns $cluster_height] $layout_dir/spares.plan]
