# ===========================================================================
# scan_swap.tcl  Flops replaced by their scan equivalents
# ===========================================================================

source $::env(FLOW_DIR)/kit.tcl
read_db $layout_dir/pdn.odb
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/scan_chains.tcl

# Scan enable from its port
set block [ord::get_db_block]
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan: the design has no scan_en port"
}
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $enable_port connect $scan_enable
}

# A scan flop has two pins more than its flop, so the instance is made anew
# under the same name, joined to the same nets and placement group; SCD
# waits for the chains
set swapped 0
foreach {flop scan_flop} $scan_masters {
  set scan_master [[ord::get_db] findMaster $scan_flop]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $flop} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set name [$inst getName]
    set group [$inst getGroup]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    set location [$inst getLocation]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    if {$status ni {NONE UNPLACED}} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }
}
puts "scan: $swapped flops replaced by scan flops"

# Clock gates opened by scan_en. Synthesis ties the test enable of the
# gates that it infers low, so shift would stop at every closed gate.
set gate_masters {}
foreach lib_cell [get_lib_cells */*] {
  if {[get_property $lib_cell is_clock_gate]} {
    lappend gate_masters [get_name $lib_cell]
  }
}
set gates  0
set joined 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $gate_masters} {
    continue
  }
  if {![dict exists $clock_gate_test_pins $master]} {
    error "scan: clock gate [$inst getName] ($master) has no test enable"
  }
  set test_enable [$inst findITerm [dict get $clock_gate_test_pins $master]]
  set old_net [$test_enable getNet]
  if {$old_net ne $scan_enable} {
    $test_enable disconnect
    remove_dead_driver $old_net
    $test_enable connect $scan_enable
    incr joined
  }
  incr gates
}
puts "scan: $gates clock gates, $joined test enables joined to scan_en"

# Plain flops left over
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain] > 0} {
  error "scan: [llength $plain] flops have no scan equivalent, such as [lrange $plain 0 4]"
}

source $::env(FLOW_DIR)/supply_check.tcl
save_stage scan_swap
