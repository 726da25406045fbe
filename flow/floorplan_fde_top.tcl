# ===========================================================================
# floorplan_fde_top.tcl  Top die, branches, strip memories and edge pins
# ===========================================================================

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
proc snap {value grid origin} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

set block [ord::get_db_block]
set macro_halo     10.0
set memory_channel 40.0

# ---------------------------------------------------------------------------
# Area of the strip
# ---------------------------------------------------------------------------

# Cells, scan flops and memories of the top's own logic
set cell_count 0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fde_branch"} {
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area [$master getName]]}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + [master_area [$master getName]]}]
  }
}
set scan_area 0.0
foreach {flop scan_flop} $scan_masters {
  set count [llength [get_cells -quiet -filter "ref_name == $flop"]]
  set scan_area [expr {$scan_area + $count * ([master_area $scan_flop] - [master_area $flop])}]
}

# Two delay cells on every memory input that logic drives. Release 1.2's
# routed top held 1,046 delay cells for its 450 memory inputs.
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
set hold_area [expr {2 * $memory_inputs * [master_area sg13g2_dlygate4sd3_1]}]

# Spare clusters that the placement stage adds
source $::env(FLOW_DIR)/spares.tcl
set spare_area [spare_area $cell_count]
odb::dbIntProperty_create $block spare_basis $cell_count

# ---------------------------------------------------------------------------
# Die
# ---------------------------------------------------------------------------

# Two branches on each side of the strip, 37.8 um apart: the channel stays
# within 40 um, on the Metal3 track pitch and on the row pitch, so the
# branches' pins meet the top's tracks. The core holds the branches; the
# margin outside it is kept for the top's pins.
set branch_master [[ord::get_db] findMaster fde_branch]
set branch_width  [microns [$branch_master getWidth]]
set branch_height [microns [$branch_master getHeight]]
set channel       37.8
set margin_x      7.68
set margin_y      7.56
set core_height   [expr {2.0 * $branch_height + $channel}]

# The strip takes the top's logic, spares and memories at 52% utilization
set utilization 0.52
set placed_area [expr {$cell_area + $scan_area + $hold_area + $spare_area + $macro_area}]
set strip_width [expr {ceil($placed_area / $utilization / $core_height / $site_width) * $site_width}]
puts [format "floorplan: strip %.2f um wide for the area" $strip_width]

# The held outline takes the place of the derived one: the strip fills the
# held width beside the branches, whose height sets the die's
source $::env(FLOW_DIR)/outline.tcl
set held_width  [lindex [dict get $held_outlines fde_top] 0]
set held_height [lindex [dict get $held_outlines fde_top] 1]
if {abs($core_height + 2.0 * $margin_y - $held_height) > 0.001} {
  error [format "floorplan: the branches give a die %.2f um tall, not the held %.2f um" \
    [expr {$core_height + 2.0 * $margin_y}] $held_height]
}
set strip_width [expr {round(($held_width - 2.0 * $margin_x - 2.0 * $branch_width) / $site_width) * $site_width}]
held_outline fde_top $placed_area [expr {$strip_width * $core_height}] $utilization
set core_width  [expr {2.0 * $branch_width + $strip_width}]
set die_width   [expr {$core_width + 2.0 * $margin_x}]
set die_height  [expr {$core_height + 2.0 * $margin_y}]
set strip_left  [expr {$margin_x + $branch_width}]
set strip_right [expr {$strip_left + $strip_width}]
set core_bottom $margin_y
set core_top    [expr {$margin_y + $core_height}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] $core_top]
source $::env(FLOW_DIR)/tracks.tcl

puts [format "floorplan: cells %.0f um2, scan %.0f um2, hold %.0f um2 (%d memory inputs), spares %.0f um2, memories %.0f um2" \
  $cell_area $scan_area $hold_area $memory_inputs $spare_area $macro_area]
puts [format "floorplan: die %.2f x %.2f um, strip %.2f um wide at %.1f%%" \
  $die_width $die_height $strip_width [expr {100.0 * $placed_area / ($strip_width * $core_height)}]]

# ---------------------------------------------------------------------------
# Branches
# ---------------------------------------------------------------------------

# Every branch faces the strip with its inner edge: the west ones as drawn,
# the east ones mirrored about the vertical axis
set north_y [expr {$margin_y + $branch_height + $channel}]
set branch_places [list \
  u_branch0 $margin_x    $north_y  R0 \
  u_branch1 $margin_x    $margin_y R0 \
  u_branch2 $strip_right $north_y  MY \
  u_branch3 $strip_right $margin_y MY]
foreach {name x y orient} $branch_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}
set branches {}
foreach cell [get_cells -filter "ref_name == fde_branch"] {
  lappend branches [get_full_name $cell]
}
if {[lsort $branches] ne {u_branch0 u_branch1 u_branch2 u_branch3}} {
  error "floorplan: expected the branches u_branch0 to u_branch3, found $branches"
}

# ---------------------------------------------------------------------------
# Strip memories
# ---------------------------------------------------------------------------

# Three memories above and three below the accumulator, smoother and
# solver, each stack centred in the strip with 40 um channels. The upper
# ones are R0 and the lower ones MX, so every pin edge faces the logic in
# the middle. The weight memories take the outer places, and the lower
# stack stands a channel above the south edge for the pins' wires.
set one_port RM_IHPSG13_1P_256x64_c2_bm_bist
set weights {}
set covariances {}
foreach cell [get_cells -filter "ref_name == $one_port"] {
  set name [get_full_name $cell]
  if {[string match *wgt* $name]} {
    lappend weights $name
  } elseif {[string match *cov* $name]} {
    lappend covariances $name
  }
}
if {[llength $weights] != 2 || [llength $covariances] != 4} {
  error "floorplan: expected two weight and four covariance memories, found [llength $weights] and [llength $covariances]"
}
set weights     [lsort -dictionary $weights]
set covariances [lsort -dictionary $covariances]
set memory_width  [microns [[[ord::get_db] findMaster $one_port] getWidth]]
set memory_height [microns [[[ord::get_db] findMaster $one_port] getHeight]]
set memory_x [snap [expr {($strip_left + $strip_right - $memory_width) / 2.0}] $site_width 0.0]
set upper [list [lindex $weights 0] [lindex $covariances 0] [lindex $covariances 1]]
set lower [list [lindex $weights 1] [lindex $covariances 3] [lindex $covariances 2]]
set y [expr {$core_top - $memory_height}]
foreach memory $upper {
  set y [snap $y $row_height $core_bottom]
  place_macro -macro_name $memory -location [list $memory_x $y] -orientation R0 -exact
  set y [expr {$y - $memory_channel - $memory_height}]
}
set y [expr {$core_bottom + $memory_channel}]
foreach memory $lower {
  set y [snap [expr {$y + $row_height - 1e-3}] $row_height $core_bottom]
  place_macro -macro_name $memory -location [list $memory_x $y] -orientation MX -exact
  set y [expr {$y + $memory_height + $memory_channel}]
}

# Pin channels kept free during global placement
foreach memory [concat $upper $lower] {
  set inst  [$block findInst $memory]
  set box   [$inst getBBox]
  set depth [database_units $memory_channel]
  $inst setPlacementStatus FIRM
  if {[$inst getOrient] eq "R0"} {
    set blockage [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
  } else {
    set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
  }
  $blockage setSoft
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Ports of a pattern list in the order given, buses from the top bit down
proc ordered_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
    lappend ports {*}[lsort -dictionary -decreasing $names]
  }
  return $ports
}

# Samples through the west channel, antenna 0 at the north, and the pilot
# and spectrum through the east channel. A channel holds 90 tracks, so its
# pins stand in pairs on Metal3 and Metal5, one track apart.
proc channel_pins {ports x} {
  global margin_y branch_height channel
  set count [expr {int(ceil([llength $ports] / 2.0))}]
  set slot  [snap [expr {$margin_y + $branch_height + ($channel + ($count - 1) * 0.42) / 2.0}] 0.42 0.0]
  set layer Metal3
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $slot] -force_to_die_boundary
    if {$layer eq "Metal3"} {
      set layer Metal5
    } else {
      set layer Metal3
      set slot [expr {$slot - 0.42}]
    }
  }
}
channel_pins [ordered_ports {clk_radio rst_radio_n smp0_valid smp0_data* smp1_valid smp1_data*
                             smp2_valid smp2_data* smp3_valid smp3_data*}] 0.0
channel_pins [ordered_ports {pil_valid pil_data* pil_ready out_ready out_valid out_bin* out_data*}] $die_width

# South edge of the strip: core clock at its middle, the register port to
# the east of it, scan and the other clocks and resets to the west
set south_pitch 1.92
set middle [snap [expr {($strip_left + $strip_right) / 2.0}] 0.48 0.0]
place_pin -pin_name clk_core -layer Metal2 -location [list $middle 0.0] -force_to_die_boundary
set x [expr {$middle + 4 * $south_pitch}]
foreach port [ordered_ports {clk_reg rst_reg_n reg_req reg_write reg_ack reg_addr* reg_wdata* reg_rdata*}] {
  place_pin -pin_name $port -layer Metal2 -location [list $x 0.0] -force_to_die_boundary
  set x [expr {$x + $south_pitch}]
}
set east_end $x
set x [expr {$middle - 4 * $south_pitch}]
foreach port [ordered_ports {rst_core_n scan_en scan_mode scan_in* scan_out*}] {
  place_pin -pin_name $port -layer Metal2 -location [list $x 0.0] -force_to_die_boundary
  set x [expr {$x - $south_pitch}]
}
if {$x < $strip_left + $macro_halo || $east_end > $strip_right - $macro_halo} {
  error [format "floorplan: south pins from %.1f to %.1f um leave the strip" $x $east_end]
}

# ---------------------------------------------------------------------------
# Channels and output queue
# ---------------------------------------------------------------------------

# The channels between the branches carry the edge pins' wires. Global
# placement leaves them empty, because cells spilled from the strip took
# the horizontal tracks that the sample buses need. Repair buffers may
# still use them.
set channel_bottom [expr {$margin_y + $branch_height}]
foreach {left right} [list $margin_x $strip_left $strip_right [expr {$margin_x + $core_width}]] {
  set blockage [odb::dbBlockage_create $block [database_units $left] [database_units $channel_bottom] \
                                              [database_units $right] [database_units $north_y]]
  $blockage setSoft
}

# Each channel's buses fan out where it meets the strip, and the branches'
# pins along the strip's edges turn there too. Global routing overflowed at
# both mouths with cells up to the edge, so each mouth keeps a funnel of
# free rows, 40 um deep and 20 um wider than the channel on each side.
set mouth_depth 40.0
set mouth_flare 20.0
foreach {left right} [list $strip_left [expr {$strip_left + $mouth_depth}] [expr {$strip_right - $mouth_depth}] $strip_right] {
  set blockage [odb::dbBlockage_create $block \
    [database_units $left]  [database_units [expr {$channel_bottom - $mouth_flare}]] \
    [database_units $right] [database_units [expr {$north_y + $mouth_flare}]]]
  $blockage setSoft
}

# The output queue stays behind the mouth of the east channel, so that its
# registers drive the spectrum pins over the funnel and the channel alone
set queue_width  160.0
set queue_height 200.0
set queue_right  [expr {$strip_right - $mouth_depth}]
set queue_middle [expr {$channel_bottom + $channel / 2.0}]
set queue_region [odb::dbRegion_create $block output_queue]
$queue_region setRegionType INCLUSIVE
odb::dbBox_create $queue_region \
  [database_units [expr {$queue_right - $queue_width}]] [database_units [expr {$queue_middle - $queue_height / 2.0}]] \
  [database_units $queue_right] [database_units [expr {$queue_middle + $queue_height / 2.0}]]
set queue_group [odb::dbGroup_create $queue_region output_queue]
foreach inst [$block getInsts] {
  if {[string match u_outq.* [$inst getName]]} {
    $queue_group addInst $inst
  }
}
if {[llength [$queue_group getInsts]] == 0} {
  error "floorplan: no cells of the output queue u_outq"
}

# ---------------------------------------------------------------------------
# Corners of the stacks
# ---------------------------------------------------------------------------

# The wires of the outer memories' pin channels, and those of the south
# edge's pins, go round the ends of each stack's inner memory, and the
# branches' pins face those ends, so that their wires cross there too. With
# cells packed up to those ends, global routing overflowed at the corners
# on most placement draws. Beside both ends of each inner memory, over its
# height and 20 um past its pin edge, a zone 80 um wide is a partial
# blockage of 40%: global placement fills it to at most that share, and
# legalization then moves those cells to its edges, so that the zone ends
# free of cells.
set corner_width   80.0
set corner_reach   20.0
set corner_density 40.0
foreach memory [list [lindex $upper end] [lindex $lower end]] {
  set inst  [$block findInst $memory]
  set box   [$inst getBBox]
  set reach [database_units $corner_reach]
  if {[$inst getOrient] eq "R0"} {
    set bottom [expr {[$box yMin] - $reach}]
    set top    [$box yMax]
  } else {
    set bottom [$box yMin]
    set top    [expr {[$box yMax] + $reach}]
  }
  set width [database_units $corner_width]
  foreach {left right} [list [expr {[$box xMin] - $width}] [$box xMin] [$box xMax] [expr {[$box xMax] + $width}]] {
    set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
    $blockage setMaxDensity $corner_density
  }
}
