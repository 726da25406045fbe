# ===========================================================================
# floorplan_fde_branch.tcl  Branch outline, memories and inner-edge pins
# ===========================================================================

# ---------------------------------------------------------------------------
# Area to place
# ---------------------------------------------------------------------------

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set block [ord::get_db_block]

# Cells and macros as synthesized
set cell_count 0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set area [master_area [[$inst getMaster] getName]]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}

# Scan flops that replace the flops after the floorplan
set scan_area 0.0
foreach {flop scan_flop} $scan_masters {
  set count [llength [get_cells -quiet -filter "ref_name == $flop"]]
  set scan_area [expr {$scan_area + $count * ([master_area $scan_flop] - [master_area $flop])}]
}

# One delay cell on every memory input that a register drives, for the
# memories' hold requirement of about 1 ns at the slow corner. Release
# 1.2's routed branch held 243 delay cells for its 243 memory inputs.
set memory_inputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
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
set hold_area [expr {$memory_inputs * [master_area sg13g2_dlygate4sd3_1]}]

# Spare clusters that the placement stage adds
source $::env(FLOW_DIR)/spares.tcl
set spare_area [spare_area $cell_count]
odb::dbIntProperty_create $block spare_basis $cell_count

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The branch is 1.5 times as wide as tall at 52% starting utilization,
# counting cells, scan, hold cells, spares and macros over the core
set utilization 0.52
set aspect      1.5
set margin_x    7.68
set margin_y    7.56
set placed_area [expr {$cell_area + $scan_area + $hold_area + $spare_area + $macro_area}]
set core_target [expr {$placed_area / $utilization}]

# Die of the given aspect whose core, inside the margins, holds that area
set linear    [expr {3.0 * $margin_y + 2.0 * $margin_x}]
set constant  [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_guess [expr {($linear + sqrt($linear * $linear - 4.0 * $aspect * $constant)) / (2.0 * $aspect)}]
set rows      [expr {round(($die_guess - 2.0 * $margin_y) / $row_height)}]
set sites     [expr {round(($aspect * $die_guess - 2.0 * $margin_x) / $site_width)}]
puts [format "floorplan: %d rows and %d sites for the area, %.2f x %.2f um" $rows $sites \
  [expr {$sites * $site_width + 2.0 * $margin_x}] [expr {$rows * $row_height + 2.0 * $margin_y}]]

# The held outline takes the place of the derived one
source $::env(FLOW_DIR)/outline.tcl
set held_sites [expr {round(([lindex [dict get $held_outlines fde_branch] 0] - 2.0 * $margin_x) / $site_width)}]
set held_rows  [expr {round(([lindex [dict get $held_outlines fde_branch] 1] - 2.0 * $margin_y) / $row_height)}]
held_outline fde_branch $placed_area [expr {$held_sites * $site_width * $held_rows * $row_height}] $utilization
set sites $held_sites
set rows  $held_rows

set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width   [expr {$core_width + 2.0 * $margin_x}]
set die_height  [expr {$core_height + 2.0 * $margin_y}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(FLOW_DIR)/tracks.tcl

puts [format "floorplan: cells %.0f um2, scan %.0f um2, hold %.0f um2 (%d memory inputs), spares %.0f um2, macros %.0f um2" \
  $cell_area $scan_area $hold_area $memory_inputs $spare_area $macro_area]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------

# Each memory keeps R0 or MX, so that the Metal5 straps cross its upright
# Metal4 supply pins. Its pins lie on its bottom edge in R0 and on its top
# edge in MX, and face the logic that uses them across a 40 um channel.
set macro_halo     10.0
set memory_channel 40.0
set two_port       RM_IHPSG13_2P_256x32_c2_bm_bist
set one_port       RM_IHPSG13_1P_256x64_c2_bm_bist

# Overlap-save buffer: the two-port memory that the radio clock writes
set radio_cells {}
foreach cell [all_registers -clock clk_radio -cells] {
  lappend radio_cells [get_full_name $cell]
}
set osb_memories  {}
set work_memories {}
foreach cell [get_cells -filter "ref_name == $two_port"] {
  if {[get_full_name $cell] in $radio_cells} {
    lappend osb_memories [get_full_name $cell]
  } else {
    lappend work_memories [get_full_name $cell]
  }
}
set bin_memories {}
foreach cell [get_cells -filter "ref_name == $one_port"] {
  lappend bin_memories [get_full_name $cell]
}
if {[llength $osb_memories] != 1 || [llength $work_memories] != 1 || [llength $bin_memories] != 1} {
  error "floorplan: expected one overlap-save, one FFT work and one bin memory, found\
    [llength $osb_memories], [llength $work_memories] and [llength $bin_memories]"
}

proc memory_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
proc snap {value grid origin} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}
set core_left   $margin_x
set core_bottom $margin_y
set core_right  [expr {$margin_x + $core_width}]
set core_top    [expr {$margin_y + $core_height}]
lassign [memory_size $osb_memories] two_port_width two_port_height
lassign [memory_size $bin_memories] one_port_width one_port_height

# Overlap-save buffer in the north-west corner, pins down toward the FFT
set osb_y [snap [expr {$core_top - $two_port_height}] $row_height $core_bottom]
place_macro -macro_name $osb_memories -location [list $core_left $osb_y] -orientation R0 -exact

# FFT work memory in the south-west corner, pins up toward the FFT
place_macro -macro_name $work_memories -location [list $core_left $core_bottom] -orientation MX -exact

# Bin memory flush with the inner edge, above the work memory's channel,
# pins up toward the MAC beside the middle of the inner edge
set bin_x [snap [expr {$core_right - $one_port_width}] $site_width $core_left]
set bin_y [snap [expr {$core_bottom + $two_port_height + $memory_channel + $row_height}] $row_height $core_bottom]
place_macro -macro_name $bin_memories -location [list $bin_x $bin_y] -orientation MX -exact
set bin_pin_edge [expr {$bin_y + $one_port_height}]

# Keep the channels in front of the pin edges free during global placement
proc pin_channel {name} {
  set inst [[ord::get_db_block] findInst $name]
  set box  [$inst getBBox]
  set depth [database_units $::memory_channel]
  if {[$inst getOrient] eq "R0"} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
      [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
  } else {
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
      [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
  }
  $blockage setSoft
}
foreach memory [concat $osb_memories $work_memories $bin_memories] {
  [$block findInst $memory] setPlacementStatus FIRM
  pin_channel $memory
}

# The pocket under the bin memory, east of the work memory, faces only the
# memories' backs; cells there reach their logic round the bin memory
set work_right [microns [[[$block findInst $work_memories] getBBox] xMax]]
set pocket [odb::dbBlockage_create $block \
  [database_units [expr {$work_right + $macro_halo}]] [database_units $core_bottom] \
  [database_units $core_right] [database_units [expr {$bin_y - $macro_halo}]]]
$pocket setSoft

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Every signal pin lies on the inner edge, which is the east edge here and
# faces the top's strip; the east branches are mirrored copies. The groups
# run north to south, with clk_core at the middle of the edge and the MAC's
# buses beside it. South of the middle only the products fit above the bin
# memory's channel. Pins stand two Metal3 tracks apart.
set pin_layer Metal3
set pin_pitch 0.84
set group_gap 5.04
set north_groups {
  {scan_out[5] scan_in[5] clk_radio rst_radio_n cap_en smp_valid smp_data*}
  {est_req est_bin* est_word*}
  {rst_core_n scan_mode scan_en scan_in* scan_out* cfg_out_exp* cfg_mu* cfg_w_exp* adv_in blk_start
   blk_zero_old blk_half blk_count* blk_exp* radio_idle init_done sat_pulse
   mbist_start mbist_check mbist_busy mbist_fail*}
  {res_word* pil_word* wgt_word*}
}
set south_groups {
  {prod_valid prod_word*}
}

# Ports of a group in the order given, buses from the top bit down
set placed_ports {clk_core}
proc group_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {$name ni $::placed_ports && $name ni $ports} {
        lappend names $name
      }
    }
    lappend ports {*}[lsort -dictionary -decreasing $names]
    lappend ::placed_ports {*}$names
  }
  return $ports
}

set middle [snap [expr {$die_height / 2.0}] 0.42 0.0]
place_pin -pin_name clk_core -layer $pin_layer -location [list $die_width $middle] -force_to_die_boundary

set slot [expr {$middle + $group_gap}]
foreach group [lreverse $north_groups] {
  foreach port [lreverse [group_ports $group]] {
    place_pin -pin_name $port -layer $pin_layer -location [list $die_width $slot] -force_to_die_boundary
    set slot [expr {$slot + $pin_pitch}]
  }
  set slot [expr {$slot + $group_gap}]
}
set pins_north $slot

set slot [expr {$middle - $group_gap}]
foreach group $south_groups {
  foreach port [group_ports $group] {
    place_pin -pin_name $port -layer $pin_layer -location [list $die_width $slot] -force_to_die_boundary
    set slot [expr {$slot - $pin_pitch}]
  }
  set slot [expr {$slot - $group_gap}]
}
set pins_south $slot

# Every port placed, and the pin band clear of the bin memory's channel
set unplaced {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $placed_ports} { lappend unplaced [get_full_name $port] }
}
foreach port [all_outputs] {
  if {[get_full_name $port] ni $placed_ports} { lappend unplaced [get_full_name $port] }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports in no pin group: $unplaced"
}
if {$pins_south < $bin_pin_edge + $memory_channel || $pins_north > $core_top} {
  error [format "floorplan: pin band %.1f to %.1f um meets the memories" $pins_south $pins_north]
}
puts [format "floorplan: %d pins on the inner edge from %.1f to %.1f um" \
  [llength $placed_ports] $pins_south $pins_north]
