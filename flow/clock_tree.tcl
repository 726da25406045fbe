# ===========================================================================
# clock_tree.tcl  Clock trees and timing repair at both corners
# ===========================================================================

set layout_corners {slow fast}
source $::env(FLOW_DIR)/kit.tcl
read_db $layout_dir/dpl.odb
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/layers.tcl

# A buffer between each port and the logic. buffer_ports leaves out the
# test controls, since case analysis holds them, but they change with the
# mode and get theirs by hand.
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
  set net [get_nets -of_objects [get_ports $port]]
  set logic 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_buffer]} {
      set logic 1
    }
  }
  if {$logic} {
    insert_buffer -net [get_full_name $net] -buffer_cell sg13g2_buf_4 -buffer_name ${port}_port
  }
}
detailed_placement

# Clock trees of clk_core and clk_radio
# The kit's fanout limit of 8 binds the tree too, so no leaf cluster holds
# more than 8 sinks. The skew bound keeps the tree builder from spending
# skew on data paths, since the top balances its tree against this one.
# The leaves aim at a third of the SDC's clock-path limit, since the
# builder's estimate leaves out the trunk's long wires and sign-off's
# maximum RC; left to the SDC, it aims at two thirds of the limit.
set tree_options {
  -sink_clustering_size      8
  -distance_between_buffers  100
  -max_slew                  0.125
  -max_skew                  0.15
  -apply_ndr                 none
}

# clk_core is built in parts, each from the port: the ungated registers,
# the memories' clock pins, the memory test's gate, each coarse gate's
# subtree and, at the top, the branches' pins. The builder would
# balance the parts against each other with delay near the registers and
# ahead of the gates, where it runs in the idle state. The parts are
# balanced at the root instead, by clock_balance.tcl.
#
# A memory's read data take 5.5 ns of the 7.23 ns period at the slow
# corner, and its address and data inputs have about 5 ns to spare. The
# memories' clock pins and the memory test's gate are a part of their own,
# aimed memory_lead ahead of the others. In the tree of the ungated
# registers they came last, 0.72 ns after the top's accumulator registers
# that take their read data, and the builder balanced the gate's subtree
# against the registers with 0.85 ns more insertion delay at both levels,
# in a tree that runs in the idle state (release_1_3). The branch's read
# paths hold 0.29 ns at the slow corner, and its lead is smaller: the top
# balances the branch by the middle of its view's insertion delays, so a
# lead there puts the branch's registers as late against the top's.
set memory_lead    [dict get {fde_branch 0.1 fde_top 0.25} $level]
set block          [ord::get_db_block]
set clock_port_net [[$block findBTerm clk_core] getNet]
set coarse_gates   {}
set memory_gates   {}
set block_pins     {}
set memory_pins    {}
foreach iterm [$clock_port_net getITerms] {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  if {[dict exists $clock_gate_enable_pins [$master getName]]} {
    if {![memory_test_gate $inst]} {
      lappend coarse_gates $inst
    } else {
      lappend memory_gates $inst
    }
  } elseif {[$master isBlock] && ![string match RM_* [$master getName]]} {
    lappend block_pins $iterm
  } elseif {[$master isBlock]} {
    lappend memory_pins $iterm
  }
}
if {[llength $coarse_gates] == 0} {
  error "clock tree: no clock gate on the clk_core port's net"
}
if {[llength $memory_pins] == 0 || [llength $memory_gates] == 0} {
  error "clock tree: no memory clock pin or memory test gate on the clk_core port's net"
}
foreach gate [concat $coarse_gates $memory_gates] {
  [$gate findITerm CLK] disconnect
}
foreach pin [concat $block_pins $memory_pins] {
  $pin disconnect
}

# Ungated registers, and the other clocks
estimate_parasitics -placement
clock_tree_synthesis {*}$tree_options
set register_roots {}
foreach iterm [$clock_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_roots [$iterm getInst]
  }
}

# Branches' pins behind a buffer of their own beside the port
set part_nets {}
set block_root ""
if {[llength $block_pins] > 0} {
  set blocks_net [odb::dbNet_create $block clk_core_blocks]
  foreach pin $block_pins {
    $pin connect $blocks_net
  }
  set block_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clk_core_blocks_root]
  lassign [[lindex $coarse_gates 0] getLocation] x y
  $block_root setLocation $x $y
  $block_root setPlacementStatus PLACED
  [$block_root findITerm A] connect $clock_port_net
  [$block_root findITerm X] connect $blocks_net
  lappend part_nets clk_core_blocks
}

# Memories' clock pins behind a buffer of their own beside the port, and
# the memory test's gate moved beside the port, so that a chain behind it
# stops with the gate as for the coarse gates
set memory_root ""
if {[llength $memory_pins] > 0} {
  set memories_net [odb::dbNet_create $block clk_core_memories]
  foreach pin $memory_pins {
    $pin connect $memories_net
  }
  set memory_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clk_core_memories_root]
  lassign [[lindex $coarse_gates 0] getLocation] x y
  $memory_root setLocation $x $y
  $memory_root setPlacementStatus PLACED
  [$memory_root findITerm A] connect $clock_port_net
  [$memory_root findITerm X] connect $memories_net
  lappend part_nets clk_core_memories
  foreach gate $memory_gates {
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
}

# Coarse gates and the memory test's gate on the port's net, with the nets
# behind them and behind the gates that synthesis put inside their subtrees
set pending {}
foreach gate [concat $coarse_gates $memory_gates] {
  [$gate findITerm CLK] connect $clock_port_net
  lappend pending [[$gate findITerm GCLK] getNet]
}

# The port's driver keeps to the kit's fanout limit of 8: where the gates
# would pass it, as the top's seven do beside the other two parts, they
# share a buffer of their own beside the pin
set port_loads 0
foreach iterm [$clock_port_net getITerms] {
  incr port_loads [$iterm isInputSignal]
}
if {$port_loads > 8} {
  set gate_pins {}
  foreach gate [concat $coarse_gates $memory_gates] {
    lappend gate_pins [get_full_name [get_pins [$gate getName]/CLK]]
  }
  lassign [[lindex $coarse_gates 0] getLocation] x y
  insert_buffer -load_pins $gate_pins -buffer_cell sg13g2_buf_8 \
    -location [list [microns $x] [microns $y]] \
    -buffer_name clkdly_clk_core_gates -net_name clkdly_clk_core_gates
}
while {[llength $pending] > 0} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend part_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [dict exists $clock_gate_enable_pins [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm GCLK] getNet]
    }
  }
}

# Behind the memory test's gate, the memories' BIST clock pins are taken
# off while the compare registers' tree is built, and then get a tree of
# their own from a buffer beside the gate. The builder would hang that
# buffer on a leaf of the compare registers' tree.
#
# Where every memory with BIST clock pins has a clock pin on the memories'
# part, as at the top, that tree is a twin of the memories' tree, cell for
# cell, and each BIST clock pin goes on the twin of the net that clocks its
# memory. The read data of the memory test leave with the BIST clock and
# meet compare registers timed from the read clock. Built apart by the
# tree builder, the two trees took their long trunks on ways of their own,
# and on trees that matched at placement the BIST clock pins came from
# 0.13 ns early to 0.13 ns late against the read clock once routed
# (top_43_radio_bist). In the branch the FFT's work memory is clocked
# behind its unit's gate, and the builder makes the tree.
set memory_insts {}
foreach pin $memory_pins {
  lappend memory_insts [[$pin getInst] getName]
}
set twin_tree 1
foreach gate $memory_gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [string match *_BIST_CLK [[$iterm getMTerm] getName]] &&
        [[$iterm getInst] getName] ni $memory_insts} {
      set twin_tree 0
    }
  }
}
set bist_roots {}
set bist_pins  {}
foreach gate $memory_gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  set bist_net [odb::dbNet_create $block clk_core_bist[llength $bist_roots]]
  set pins {}
  foreach iterm [$gate_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [string match *_BIST_CLK [[$iterm getMTerm] getName]]} {
      $iterm disconnect
      if {!$twin_tree} {
        $iterm connect $bist_net
      }
      lappend pins $iterm
    }
  }
  set bist_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] [$bist_net getName]_root]
  lassign [$gate getLocation] x y
  $bist_root setLocation $x $y
  $bist_root setPlacementStatus PLACED
  [$bist_root findITerm X] connect $bist_net
  lappend bist_roots $bist_root
  lappend bist_pins  $pins
}
detailed_placement
estimate_parasitics -placement
clock_tree_synthesis {*}$tree_options -clk_nets $part_nets

# The trees of the memories' clock pins and BIST clock pins reach memories
# up to 1.6 mm apart with few cells. With the builder's inverters of size
# 1 and 2, one detour in detailed routing put a trunk edge at 0.35 ns and
# the top's memories 0.4 ns later than placed: their cells get size 8 at
# least.
proc size_memory_trees {patterns} {
  foreach cell [get_cells -quiet $patterns] {
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[regexp {^(sg13g2_(?:inv|buf)_)(\d+)$} $master -> family size] && $size < 8} {
      replace_cell $cell ${family}8
    }
  }
}

# Twin of the tree below a net, each cell beside its original
proc tree_twin {net twin_net suffix} {
  global block twin_nets
  dict set twin_nets [$net getName] $twin_net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    set output ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set output $term
      }
    }
    set twin [odb::dbInst_create $block [$inst getMaster] [twin_name [$inst getName] $suffix]]
    lassign [$inst getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    set output_net  [$output getNet]
    set twin_output [odb::dbNet_create $block [twin_name [$output_net getName] $suffix]]
    $twin_output setSigType CLOCK
    [$twin findITerm [[$iterm getMTerm] getName]] connect $twin_net
    [$twin findITerm [[$output getMTerm] getName]] connect $twin_output
    tree_twin $output_net $twin_output $suffix
  }
}
proc twin_name {name suffix} {
  set twin [string map [list clk_core_memories $suffix] $name]
  if {$twin eq $name} {
    set twin ${suffix}_$name
  }
  return $twin
}

# The net of the memories' tree at the memory's clock pin of the BIST
# clock pin's port, else at its other port's
proc memory_clock_net {memory bist_term} {
  global twin_nets
  set port  [string range $bist_term 0 [expr {[string first _BIST_CLK $bist_term] - 1}]]
  set terms [list ${port}_CLK]
  foreach mterm [[$memory getMaster] getMTerms] {
    if {[string match *_CLK [$mterm getName]] && ![string match *_BIST_CLK [$mterm getName]]} {
      lappend terms [$mterm getName]
    }
  }
  foreach term $terms {
    set iterm [$memory findITerm $term]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [dict exists $twin_nets [[$iterm getNet] getName]]} {
      return [$iterm getNet]
    }
  }
  error "clock tree: no clock pin of [$memory getName] on the memories' tree for its $bist_term"
}

if {$twin_tree} {
  size_memory_trees clkbuf_*clk_core_memories
  foreach gate $memory_gates root $bist_roots pins $bist_pins {
    [$root findITerm A] connect [[$gate findITerm GCLK] getNet]
    set twin_nets {}
    tree_twin $memories_net [[$root findITerm X] getNet] [[[$root findITerm X] getNet] getName]
    foreach pin $pins {
      set memory_net [memory_clock_net [$pin getInst] [[$pin getMTerm] getName]]
      $pin connect [dict get $twin_nets [$memory_net getName]]
    }
  }
  detailed_placement
} else {
  set bist_nets {}
  foreach gate $memory_gates root $bist_roots {
    [$root findITerm A] connect [[$gate findITerm GCLK] getNet]
    lappend bist_nets [[[$root findITerm X] getNet] getName]
  }
  detailed_placement
  estimate_parasitics -placement
  clock_tree_synthesis {*}$tree_options -clk_nets $bist_nets
  size_memory_trees {clkbuf_*clk_core_memories clkbuf_*clk_core_bist*}
}
source $::env(FLOW_DIR)/clock_balance.tcl

# Drivers of long trunk wires, on placement estimates
set clock_driver_estimate -placement
source $::env(FLOW_DIR)/clock_drivers.tcl
detailed_placement
source $::env(FLOW_DIR)/supply_check.tcl

# Port budgets now count from the mean register arrival of the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Setup and hold at the slow and fast corners
# Hold is repaired to 0.15 ns on estimated wires. A margin of 0.1 ns left
# the memories' data inputs 0.05 ns at sign-off's fast corner with minimum
# RC.
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.15
detailed_placement
check_placement -verbose
source $::env(FLOW_DIR)/supply_check.tcl
save_stage cts

# Timing with the built tree
estimate_parasitics -placement
foreach corner $layout_corners {
  report_checks -corner $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
    > $layout_dir/cts_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 20 -digits 3 > $layout_dir/cts_hold_$corner.rpt
}
report_clock_skew -digits 3 > $layout_dir/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/cts_electrical.rpt
report_design_area

source $::env(FLOW_DIR)/stage_metrics.tcl
stage_metrics cts
