# ===========================================================================
# synth.tcl  Synthesis of one level for IHP SG13G2 or sky130
# ===========================================================================

# Arguments from tools.mk, with "-" where the branch has no timing view
lassign $argv top kit out_dir sdc_file branch_lib
set sources [lrange $argv 5 end]
file mkdir $out_dir

set_thread_count 4

# ===========================================================================
# Libraries and wire models
# ===========================================================================

set pdk $env(PDK_ROOT)

# Slow corner first, since the first library sets the units
if {$kit eq "ihp"} {
  set cell_dir  $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell
  set sram_dir  $pdk/ihp-sg13g2/libs.ref/sg13g2_sram
  set macros    {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
  set clock_gate_cell sg13g2_slgcp_1
  set tie_cells       sg13g2_tie*

  read_liberty $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach macro $macros {
    read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
  }
  read_lef $cell_dir/lef/sg13g2_tech.lef $cell_dir/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $sram_dir/lef/$macro.lef
  }

  # Scan flops are swapped in after the floorplan. Delay cells are for hold
  # repair, and the gate without test enable would break the scan chains.
  set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll*
                sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_antennanp
                sg13g2_fill* sg13g2_decap*}

  # The memory test's select latch, open while the clock is low
  unset_dont_use sg13g2_dllrq_1
} elseif {$kit eq "sky130"} {
  set cell_dir  $pdk/sky130A/libs.ref/sky130_fd_sc_hd
  set sram_dir  $pdk/sky130A/libs.ref/sky130_sram_macros
  set macro     sky130_sram_1kbyte_1rw1r_32x256_8
  set clock_gate_cell sky130_fd_sc_hd__sdlclkp_1
  set tie_cells       sky130_fd_sc_hd__conb*

  # The memory has a typical view only
  read_liberty $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty $sram_dir/lib/${macro}_TT_1p8V_25C.lib
  read_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef $cell_dir/lef/sky130_fd_sc_hd.lef
  read_lef $sram_dir/lef/$macro.lef

  set_dont_use {*sdf* *sedf* *dlygate* *dlymetal* *clkdly* *lpflow* *probe*
                sky130_fd_sc_hd__dlclkp* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt*
                *ebuf* *einv* *decap* *tap* *diode*}
  unset_dont_use sky130_fd_sc_hd__dlrtn_1
} else {
  error "synth.tcl: unknown kit $kit"
}

# The integrated gate is marked dont_use in the kit's Liberty
unset_dont_use $clock_gate_cell

# Hardened branch at the top, once its timing view exists
if {$branch_lib ne "-"} {
  read_liberty $branch_lib
}

# ===========================================================================
# Design
# ===========================================================================

if {$top eq "fde_top"} {
  read_rtl -top $top -blackbox fde_branch $sources
  set_reset_inputs {rst_core_n rst_radio_n rst_reg_n}
} else {
  read_rtl -top $top $sources
  set_reset_inputs {rst_core_n rst_radio_n}
}

# Registers keep their names and stay, also where constant or equal to
# others, so that the netlist pairs with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Fine gates from register enables, on the gate with test enable. The
# test enable is tied low here and joined to scan_en with the scan chains.
set_clock_gating -cells $clock_gate_cell

# Tie cells that the RTL instantiates (the revision bits) stay whole, the
# unused output open, and the logic reads their nets instead of a folded
# constant, so that a metal change can flip a bit
set rtl_ties [get_cells -hierarchical -filter "ref_name =~ $tie_cells" *]
if {[llength $rtl_ties] > 0} {
  set_dont_touch $rtl_ties
}
puts "synth.tcl: [llength $rtl_ties] tie cells of the RTL kept"

# ===========================================================================
# Constraints and synthesis
# ===========================================================================

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

# ===========================================================================
# Reports
# ===========================================================================

report_results      > $out_dir/results.txt
report_cell_usage   > $out_dir/cell_usage.txt
report_estimate     > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check   > $out_dir/self_check.txt

# Cell counts as sign-off counts them: logic cells leave out buffers and
# ties, and macros and hardened blocks are counted apart
set counts [dict create cells 0 buffers 0 ties 0 macros 0 clock_gates 0]
set cell_area  0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set ref  [get_property $cell ref_name]
  set area [get_property $cell area]
  if {$area eq ""} {
    set area 0.0
  }
  if {[get_property $cell is_macro] || $ref eq "fde_branch"} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match *tie* $ref] || [string match *conb* $ref]} {
    dict incr counts ties
  } elseif {$ref eq $clock_gate_cell} {
    dict incr counts clock_gates
  }
}

# Flops behind a clock gate, by clock port: the clock pin is traced back
# through buffers, inverters and gates to its port
set flops [dict create]
set gated [dict create]
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [$clock_pin instance] is_macro]} {
    continue
  }
  set pin    $clock_pin
  set behind 0
  set root   other
  while {1} {
    set driver {}
    set pins [[$pin net] pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_driver]} {
        set driver $other
      }
    }
    $pins finish
    if {$driver eq {}} {
      break
    }
    if {[$driver is_top_level_port]} {
      set root [get_full_name $driver]
      break
    }
    set cell [$driver instance]
    set ref  [get_property $cell ref_name]
    if {$ref eq $clock_gate_cell} {
      set behind 1
      set pin [get_pins -of_objects $cell -filter "name == CLK"]
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    } else {
      break
    }
  }
  dict incr flops $root
  dict incr gated $root $behind
}

set logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]

set summary [open $out_dir/summary.txt w]
puts $summary [format "%-20s %s" top $top]
puts $summary [format "%-20s %s" kit $kit]
puts $summary [format "%-20s %d" cells [dict get $counts cells]]
puts $summary [format "%-20s %d" logic_cells $logic_cells]
puts $summary [format "%-20s %d" buffers [dict get $counts buffers]]
puts $summary [format "%-20s %d" ties [dict get $counts ties]]
puts $summary [format "%-20s %d" clock_gates [dict get $counts clock_gates]]
foreach root [lsort [dict keys $flops]] {
  set total [dict get $flops $root]
  set share [expr {100.0 * [dict get $gated $root] / $total}]
  puts $summary [format "%-20s %d, %.1f%% gated" flops_$root $total $share]
}
puts $summary [format "%-20s %d" macros [dict get $counts macros]]
puts $summary [format "%-20s %.0f" cell_area_um2 $cell_area]
puts $summary [format "%-20s %.0f" macro_area_um2 $macro_area]
puts $summary [format "%-20s %.3f" unrepaired_slack_ns [worst_slack -max]]
close $summary
