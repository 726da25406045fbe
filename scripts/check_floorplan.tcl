# ===========================================================================
# check_floorplan.tcl  Placed design held to floorplan and scan targets
# ===========================================================================

source $::env(FLOW_DIR)/kit.tcl

# Views and the design under check
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $memory_masters {
  read_lef $sram_dir/lef/$master.lef
}
if {$level eq "fde_top"} {
  read_lef $::env(BRANCH_LEF)
}
read_def $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)

# The flow's own constraints, layers and chain plan
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/layers.tcl
source $::env(FLOW_DIR)/scan_chains.tcl

set block    [ord::get_db_block]
set failures 0
proc verdict {ok message} {
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}
proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 - 1e-3 && $ay0 >= $by0 - 1e-3 && $ax1 <= $bx1 + 1e-3 && $ay1 <= $by1 + 1e-3}]
}

set die  [box_microns [$block getDieArea]]
set core [box_microns [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
set die_width  [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set core_area  [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fde_branch"} {
    set core_area [expr {$core_area - [master_area $master]}]
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[dict exists $scan_masters [$master getName]]} {
    set scan_master [[ord::get_db] findMaster [dict get $scan_masters [$master getName]]]
    set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area $master]}]
  }
}

if {$level eq "fde_branch"} {
  # One delay cell on every memory input that a register drives, and the
  # spares that the floorplan allowed for, placed from the dpl stage on
  set memory_inputs 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match *CLK [[$iterm getMTerm] getName]]} {
        continue
      }
      set source [data_source $iterm]
      if {$source ne "" && ![string match sg13g2_tie* [[$source getMaster] getName]]} {
        incr memory_inputs
      }
    }
  }
  set hold_area [expr {$memory_inputs * [master_area [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]]}]
  source $::env(FLOW_DIR)/spares.tcl
  set spare_area 0.0
  set basis [odb::dbIntProperty_find $block spare_basis]
  if {$basis ne "NULL" && $stage ne "dpl"} {
    set spare_area [spare_area [$basis getValue]]
  }
  set planned [expr {100.0 * ($cell_area + $scan_area + $hold_area + $spare_area + $macro_area) / $core_area}]
  set placed  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

  # 52% at the floorplan; repairs may add up to 10 points later
  if {$stage eq "floorplan"} {
    verdict [expr {abs($planned - 52.0) <= 0.5}] [format "starting utilization %.1f%% is 52%% within 0.5" $planned]
  } else {
    verdict [expr {$planned >= 51.5 && $placed <= 62.0}] \
      [format "utilization %.1f%% placed, %.1f%% with hold cells, from 52%% up to 62%%" $placed $planned]
  }
  set aspect [expr {$die_width / $die_height}]
  verdict [expr {abs($aspect - 1.5) <= 0.015}] [format "outline %.2f x %.2f um at %.3f:1, 1.5:1 within 1%%" \
    $die_width $die_height $aspect]
} else {
  set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  verdict [expr {$placed <= 62.0}] [format "utilization %.1f%% of the core beside the branches, at most 62%%" $placed]
}

# ---------------------------------------------------------------------------
# Macros: orientation, outline, halos and pin channels
# ---------------------------------------------------------------------------

set macro_halo     10.0
set memory_channel 40.0
set memories {}
set branches {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $memory_masters} {
    lappend memories $inst
  } elseif {$name eq "fde_branch"} {
    lappend branches $inst
  }
}
verdict [expr {[llength $memories] == [dict get {fde_branch 3 fde_top 6} $level]}] \
  "[llength $memories] memories, [dict get {fde_branch 3 fde_top 6} $level] expected"

# Metal4 supply pins upright, so only R0 and MX
foreach inst $memories {
  set name [$inst getName]
  set box  [box_microns [$inst getBBox]]
  verdict [expr {[$inst getOrient] in {R0 MX}}] "$name is [$inst getOrient], R0 or MX"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
  verdict [inside $box $core] "$name lies inside the core"

  # The pin edge faces the logic across a channel free of other macros
  lassign $box x0 y0 x1 y1
  if {[$inst getOrient] eq "MX"} {
    set channel [list $x0 $y1 $x1 [expr {$y1 + $memory_channel}]]
  } else {
    set channel [list $x0 [expr {$y0 - $memory_channel}] $x1 $y0]
  }
  set clear [inside $channel $core]
  foreach other [concat $memories $branches] {
    if {$other ne $inst && [overlap $channel [box_microns [$other getBBox]]]} {
      set clear 0
    }
  }
  verdict $clear "$name pin edge faces the core across a clear $memory_channel um channel"
}

# Macros apart from each other, and no cell within a macro's halo
set macro_boxes {}
foreach inst [concat $memories $branches] {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  lappend macro_boxes [$inst getName] [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
                                            [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}
set apart 1
foreach first [concat $memories $branches] {
  foreach second [concat $memories $branches] {
    if {$first ne $second && [overlap [box_microns [$first getBBox]] [box_microns [$second getBBox]]]} {
      set apart 0
    }
  }
}
verdict $apart "macros do not overlap"
set legal [expr {$stage ni {floorplan pdn scan_swap gpl stitched}}]
set intruders {}
foreach inst [$block getInsts] {
  if {!$legal} {
    break
  }
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [box_microns [$inst getBBox]]
  foreach {name halo} $macro_boxes {
    if {[overlap $box $halo]} {
      lappend intruders "[$inst getName] near $name"
    }
  }
}
if {$legal} {
  verdict [expr {[llength $intruders] == 0}] \
    "no cell within $macro_halo um of a macro [lrange $intruders 0 2]"
} else {
  puts "note  cells are not legalized at stage $stage, so halos are judged after detailed placement"
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  return [box_microns [$bterm getBBox]]
}
proc pin_edge {box} {
  global die_left die_bottom die_right die_top
  lassign $box x0 y0 x1 y1
  foreach {edge near} [list west [expr {abs($x0 - $die_left)}] east [expr {abs($x1 - $die_right)}] \
                            south [expr {abs($y0 - $die_bottom)}] north [expr {abs($y1 - $die_top)}]] {
    if {$near < 1e-3} {
      return $edge
    }
  }
  return inside
}

# Sides by interface
if {$level eq "fde_branch"} {
  set pin_sides {* east}
} else {
  set pin_sides {
    smp*      west   clk_radio west   rst_radio_n west
    pil_*     east   out_*     east
    reg_*     south  clk_core  south  clk_reg     south  rst_core_n south  rst_reg_n south
    scan_*    south
  }
}
set wrong {}
set unplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set box [pin_box $name]
  if {$box eq ""} {
    lappend unplaced $name
    continue
  }
  set side ""
  foreach {pattern edge} $pin_sides {
    if {$side eq "" && [string match $pattern $name]} {
      set side $edge
    }
  }
  if {$side eq "" || [pin_edge $box] ne $side} {
    lappend wrong "$name on [pin_edge $box], $side expected"
  }
}
verdict [expr {[llength $unplaced] == 0}] "all $signal_pins signal pins placed [lrange $unplaced 0 2]"
verdict [expr {[llength $wrong] == 0}] "signal pins on their edges [lrange $wrong 0 2]"

if {$level eq "fde_branch"} {
  # Core clock at the middle of the inner edge
  lassign [pin_box clk_core] x0 y0 x1 y1
  set offset [expr {abs(($y0 + $y1) / 2.0 - ($die_bottom + $die_top) / 2.0)}]
  verdict [expr {$offset <= 2.0}] [format "clk_core %.2f um from the middle of the inner edge" $offset]
} else {
  # Sample streams in antenna order, antenna 0 at the north
  set order {}
  foreach antenna {0 1 2 3} {
    set sum 0.0
    set count 0
    foreach bterm [$block getBTerms] {
      if {[string match "smp${antenna}_*" [$bterm getName]]} {
        lassign [pin_box [$bterm getName]] x0 y0 x1 y1
        set sum [expr {$sum + ($y0 + $y1) / 2.0}]
        incr count
      }
    }
    lappend order [expr {$count ? $sum / $count : 0.0}]
  }
  verdict [expr {[lsort -real -decreasing $order] eq $order}] "sample streams run north to south in antenna order"
}

# ---------------------------------------------------------------------------
# Branch placement at the top
# ---------------------------------------------------------------------------

if {$level eq "fde_top"} {
  set quadrants {u_branch0 {west north R0} u_branch1 {west south R0} u_branch2 {east north MY} u_branch3 {east south MY}}
  set middle_x [expr {($die_left + $die_right) / 2.0}]
  set middle_y [expr {($die_bottom + $die_top) / 2.0}]
  foreach {name place} $quadrants {
    lassign $place side half orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      verdict 0 "$name is in the design"
      continue
    }
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set at_side [expr {$side eq "west" ? $x1 <= $middle_x : $x0 >= $middle_x}]
    set at_half [expr {$half eq "north" ? $y0 >= $middle_y : $y1 <= $middle_y}]
    verdict [expr {$at_side && $at_half && [$inst getOrient] eq $orient}] \
      "$name in the $half-$side quarter as $orient ([$inst getOrient])"
  }
  foreach {upper lower} {u_branch0 u_branch1 u_branch2 u_branch3} {
    set gap [expr {[microns [[[$block findInst $upper] getBBox] yMin]] - [microns [[[$block findInst $lower] getBBox] yMax]]}]
    verdict [expr {$gap >= 0.0 && $gap <= 40.0}] [format "channel between %s and %s %.1f um, at most 40" $upper $lower $gap]
  }
}

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------

set tech [[ord::get_db] getTech]
set top_signal [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict [expr {$top_signal eq $signal_top_layer}] "signals routed up to $top_signal, $signal_top_layer allowed"
set top_number [[$tech findLayer $signal_top_layer] getRoutingLevel]
set supply_layer [dict get {fde_branch TopMetal1 fde_top TopMetal2} $level]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        set allowed [expr {[$layer getName] eq $supply_layer}]
      } else {
        set allowed [expr {[$layer getRoutingLevel] <= $top_number}]
      }
      if {!$allowed} {
        lappend high "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
verdict [expr {[llength $high] == 0}] "signal pins up to $signal_top_layer, supply pins on $supply_layer [lrange $high 0 2]"

# The top's supply straps are its supply pins on the kit's top layer, so the
# chip can join them only at the block's edges: each must reach both
if {$level eq "fde_top"} {
  set reach {}
  foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          continue
        }
        set strap "$name [expr {([$box yMin] + [$box yMax]) / 2}]"
        set x0 [$box xMin]
        set x1 [$box xMax]
        if {[dict exists $reach $strap]} {
          lassign [dict get $reach $strap] west east
          set x0 [expr {min($x0, $west)}]
          set x1 [expr {max($x1, $east)}]
        }
        dict set reach $strap [list $x0 $x1]
      }
    }
  }
  set die_box [$block getDieArea]
  set short {}
  dict for {strap ends} $reach {
    lassign $ends x0 x1
    if {$x0 > [$die_box xMin] || $x1 < [$die_box xMax]} {
      lassign $strap name y
      lappend short [format "%s at %.2f from %.2f to %.2f" $name [microns $y] [microns $x0] [microns $x1]]
    }
  }
  verdict [expr {[dict size $reach] > 0 && [llength $short] == 0}] \
    "[dict size $reach] supply straps of fde_top reach the west and east edges [lrange $short 0 1]"
}
set above {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [[$tech findLayer $supply_layer] getRoutingLevel]} {
        lappend above "[$net getName] on [$layer getName]"
      }
    }
  }
}
verdict [expr {[llength $above] == 0}] "grid no higher than $supply_layer [lrange [lsort -unique $above] 0 2]"

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $open_supply] == 0}] "every supply pin on its net [lrange $open_supply 0 2]"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Flops by clock domain
set flop_domain [dict create]
foreach {first last domain} $scan_chain_plan {
  foreach cell [all_registers -clock $domain -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $scan_flop_masters [[$inst getMaster] getName]]} {
      dict set flop_domain $inst $domain
    }
  }
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_flop_masters [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

# Next element of a chain from a net, through buffers, inverters and delay
# cells: the scan flop whose SCD the net reaches, or the scan output port
proc chain_successor {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD" && [dict exists $::scan_flop_masters $master]} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Whether a net reaches an input pin, through buffers, inverters and delay
# cells
proc reaches_iterm {net target} {
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $target} {
        return 1
      }
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

if {$stage in {floorplan pdn scan_swap gpl}} {
  puts "note  chains are stitched after global placement and are not judged at stage $stage"
} else {
  set chained [dict create]
  foreach {first last domain} $scan_chain_plan {
    for {set chain $first} {$chain <= $last} {incr chain} {
      set port [$block findBTerm "scan_in\[$chain\]"]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        verdict 0 "chain $chain starts at scan_in\[$chain\]"
        continue
      }
      set members {}
      set net [$port getNet]
      set ending ""
      while {$ending eq "" && [llength $members] <= 10 * $scan_chain_limit} {
        set next [chain_successor $net]
        if {[llength $next] != 1} {
          set ending "a fork or break after [llength $members] flops ([llength $next] successors)"
          break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
          set ending $item
          break
        }
        if {[dict exists $chained $item] || $item in $members} {
          set ending "a flop met twice, [$item getName]"
          break
        }
        lappend members $item
        set net [[$item findITerm Q] getNet]
        if {$net eq "NULL"} {
          set ending "an open Q on [$item getName]"
          break
        }
      }
      foreach inst $members {
        dict set chained $inst $chain
      }
      verdict [expr {$ending eq "scan_out\[$chain\]"}] "chain $chain ends at $ending"
      verdict [expr {[llength $members] > 0 && [llength $members] <= $scan_chain_limit}] \
        "chain $chain holds [llength $members] flops, at most $scan_chain_limit"
      set domains {}
      foreach inst $members {
        lappend domains [expr {[dict exists $flop_domain $inst] ? [dict get $flop_domain $inst] : "none"}]
      }
      set domains [lsort -unique $domains]
      verdict [expr {$domains eq [list $domain]}] "chain $chain clocked by $domains alone, $domain expected"
      if {[llength $members] > 0} {
        set tail [lindex $members end]
        verdict [expr {![dict exists $flop_domain $tail] || ![synchronizer_first_stage $tail $flop_domain]}] \
          "chain $chain does not end on a synchronizer's first stage ([$tail getName])"
      }
    }
  }
  # Branch chains pass from the top's ports to each branch and back
  if {$level eq "fde_top"} {
    foreach branch {0 1 2 3} {
      set inst [$block findInst u_branch$branch]
      for {set chain 0} {$chain <= 5} {incr chain} {
        set index [expr {6 * $branch + $chain}]
        set into [$inst findITerm "scan_in\[$chain\]"]
        set from [$inst findITerm "scan_out\[$chain\]"]
        set port [$block findBTerm "scan_in\[$index\]"]
        verdict [expr {[reaches_iterm [$port getNet] $into] && \
                       [lsearch -exact [chain_successor [$from getNet]] [list port "scan_out\[$index\]"]] >= 0}] \
          "chain $index passes through u_branch$branch chain $chain"
      }
    }
  }

  set loose {}
  foreach inst $scan_flops {
    if {![dict exists $chained $inst]} {
      lappend loose [$inst getName]
    }
  }
  verdict [expr {[llength $loose] == 0}] "all [llength $scan_flops] scan flops on a chain [lrange $loose 0 2]"
}

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

# Input pins that scan_en reaches through buffers and delay cells, with the
# number of inverters on the way
set enable_loads [dict create]
set enable_port [$block findBTerm scan_en]
set pending {}
if {$enable_port ne "NULL" && [$enable_port getNet] ne "NULL"} {
  lappend pending [list [$enable_port getNet] 0]
}
set seen [dict create]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net inversions
  set pending [lrange $pending 1 end]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set next [expr {$inversions + [string match sg13g2_inv* $master]}]
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $next]
        }
      }
    } else {
      dict set enable_loads $iterm $inversions
    }
  }
}

# Every integrated gate has a test enable, and scan_en drives it true
set gate_masters {}
foreach lib_cell [get_lib_cells */*] {
  if {[get_property $lib_cell is_clock_gate]} {
    lappend gate_masters [get_name $lib_cell]
  }
}
set gates 0
set closed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $gate_masters} {
    continue
  }
  incr gates
  if {![dict exists $clock_gate_test_pins $master]} {
    lappend closed "[$inst getName] ($master has no test enable)"
    continue
  }
  set test_enable [$inst findITerm [dict get $clock_gate_test_pins $master]]
  if {![dict exists $enable_loads $test_enable] || [dict get $enable_loads $test_enable] % 2 != 0} {
    set net [$test_enable getNet]
    lappend closed "[$inst getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
  }
}
if {$stage in {floorplan pdn}} {
  puts "note  test enables are joined to scan_en with the scan flops and are not judged at stage $stage"
} else {
  verdict [expr {$gates > 0 && [llength $closed] == 0}] \
    "all $gates clock gates have their test enable on scan_en [lrange $closed 0 2]"
}

# Coarse gates, the clock gates on the clk_core port's net, and their enable
# registers beside the port's pin, so that the tree ahead of them is short
set gate_reach   100.0
set clock_port   [$block findBTerm clk_core]
set clock_box    [box_microns [$clock_port getBBox]]
set clock_x      [expr {([lindex $clock_box 0] + [lindex $clock_box 2]) / 2.0}]
set clock_y      [expr {([lindex $clock_box 1] + [lindex $clock_box 3]) / 2.0}]
set coarse_gates 0
set far_gates    {}
foreach iterm [[$clock_port getNet] getITerms] {
  set gate [$iterm getInst]
  if {[[$gate getMaster] getName] ni $gate_masters || [memory_test_gate $gate]} {
    continue
  }
  incr coarse_gates
  set cells [list $gate]
  set net [[$gate findITerm [dict get $clock_gate_enable_pins [[$gate getMaster] getName]]] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver [$net_iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend cells $driver
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      break
    }
    set net [[lindex [$driver getITerms] 0] getNet]
    foreach driver_iterm [$driver getITerms] {
      if {[$driver_iterm isInputSignal] && [$driver_iterm getNet] ne "NULL" && ![$driver_iterm isSpecial]} {
        set net [$driver_iterm getNet]
      }
    }
  }
  foreach cell [list [lindex $cells 0] [lindex $cells end]] {
    lassign [$cell getLocation] x y
    set distance [expr {abs([microns $x] - $clock_x) + abs([microns $y] - $clock_y)}]
    if {$distance > $gate_reach} {
      lappend far_gates [format "%s %.0f um" [$cell getName] $distance]
    }
  }
}
verdict [expr {$coarse_gates > 0 && [llength $far_gates] == 0}] \
  "$coarse_gates coarse clock gates and their enable registers within $gate_reach um of clk_core [lrange $far_gates 0 3]"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {$failures > 0} {
  error "check_floorplan: $failures checks failed on $::env(CHECK_DEF)"
}
puts "check_floorplan: all checks passed on $::env(CHECK_DEF)"
