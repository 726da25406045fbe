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

# clk_core is built in parts, each from the port: the ungated registers
# and memories with the memory test's gate, the branches' pins, and each
# coarse gate's subtree. The
# builder would balance the parts against each other with delay near the
# registers and ahead of the gates, where it runs in the idle state.
# The parts are balanced at the root instead, by clock_balance.tcl.
set block          [ord::get_db_block]
set clock_port_net [[$block findBTerm clk_core] getNet]
set coarse_gates   {}
set block_pins     {}
foreach iterm [$clock_port_net getITerms] {
  set inst [$iterm getInst]
  if {[dict exists $clock_gate_enable_pins [[$inst getMaster] getName]] && ![memory_test_gate $inst]} {
    lappend coarse_gates $inst
  } elseif {[[$inst getMaster] isBlock] && ![string match RM_* [[$inst getMaster] getName]]} {
    lappend block_pins $iterm
  }
}
if {[llength $coarse_gates] == 0} {
  error "clock tree: no clock gate on the clk_core port's net"
}
foreach gate $coarse_gates {
  [$gate findITerm CLK] disconnect
}
foreach pin $block_pins {
  $pin disconnect
}

# Ungated registers and memories, and the other clocks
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

# Coarse gates on the port's net, with the nets behind them and behind the
# gates that synthesis put inside their subtrees
set pending {}
foreach gate $coarse_gates {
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
  foreach gate $coarse_gates {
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
detailed_placement
estimate_parasitics -placement
clock_tree_synthesis {*}$tree_options -clk_nets $part_nets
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
