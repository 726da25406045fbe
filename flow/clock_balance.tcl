# ===========================================================================
# clock_balance.tcl  Parts of the core clock tree balanced at the root
# ===========================================================================

# Each part of clk_core reaches its registers at its own latency. The
# latest part sets the aim once, at the start, and every other part gets a
# chain of buffers at the root: behind the gate for a gated subtree, so
# that the delay stops with the gate, and ahead of the part's first cell
# for the ungated registers, the branches and the memories. A part's
# latency is the middle of the range of arrivals at its register and
# memory clock pins at the slow corner, since skew is the range over all
# parts. For the branches the range is the arrival at their pins plus the
# insertion delays of their timing view. Behind the memory test's gate the
# compare registers are the gate's part, and the BIST clock pins a part of
# their own with a chain of its own, which also stops with the gate. The
# memories' clock pins aim memory_lead ahead of the rest, and the BIST
# clock pins memory_lead ahead of their compare registers, since the
# registers that take a memory's read data need that much after its clock.
# An aim that moved with each round rose by 0.1 ns over four rounds, and
# parts that had reached an earlier aim ended that much early.
set delay_cell   sg13g2_buf_2
set delay_aim    0.03
set delay_rounds 6

# Register and memory clock pins that a net reaches through tree cells,
# and through the gates that synthesis put inside a subtree
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst     [$iterm getInst]
    set lib_cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter] ||
        [get_property $lib_cell is_clock_gate]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}
proc middle_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
  }
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}

# Insertion delay of the branch's clk_core at a given input slew, from the
# rising min_ or max_clock_tree_path table of its slow-corner view
proc block_insertion {limit slew} {
  set stream [open $::env(BRANCH_VIEW_DIR)/fde_branch_slow.lib]
  set text [read $stream]
  close $stream
  set pin [string first {pin("clk_core")} $text]
  set arc [string first ${limit}_clock_tree_path $text $pin]
  if {$pin < 0 || $arc < 0 ||
      ![regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "clock balance: no ${limit}_clock_tree_path of clk_core in the branch's slow view"
  }
  if {![regexp "lu_table_template\\($template\\).*?index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
    error "clock balance: no index of $template in the branch's slow view"
  }
  set slews  [split $index ,]
  set delays [split $values ,]
  for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
  set s0 [lindex $slews [expr {$i - 1}]]
  set s1 [lindex $slews $i]
  set d0 [lindex $delays [expr {$i - 1}]]
  set d1 [lindex $delays $i]
  return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}

# Latency of each part
proc part_latency {part} {
  lassign $part kind cell
  switch $kind {
    gate {
      return [middle_arrival [tree_sinks [[$cell findITerm GCLK] getNet]]]
    }
    test_gate {
      return [middle_arrival [lsearch -all -inline -not [tree_sinks [[$cell findITerm GCLK] getNet]] *_BIST_CLK]]
    }
    memories {
      return [middle_arrival [tree_sinks [[$cell findITerm X] getNet]]]
    }
    registers {
      set sinks {}
      foreach root $cell {
        foreach output [$root getITerms] {
          if {[$output isOutputSignal]} {
            lappend sinks {*}[tree_sinks [$output getNet]]
          }
        }
      }
      return [middle_arrival $sinks]
    }
    blocks {
      set arrivals {}
      foreach pin [tree_sinks [[$cell findITerm X] getNet]] {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        set slew    [get_property [get_pins $pin] slew_max_rise]
        lappend arrivals [expr {$arrival + [block_insertion min $slew]}]
        lappend arrivals [expr {$arrival + [block_insertion max $slew]}]
      }
      return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
    }
  }
}

# Parts: name, kind, the cell whose place the chain takes, the lead, and
# the part that the lead counts from where it is not the aim of the rest.
# The BIST clock pins are balanced once the rest is, to lead their compare
# registers as they come out.
set parts      {}
set bist_parts {}
foreach gate $coarse_gates {
  dict set parts [$gate getName] [list gate $gate 0]
}
dict set parts registers [list registers $register_roots 0]
if {$block_root ne ""} {
  dict set parts branches [list blocks $block_root 0]
}
if {$memory_root ne ""} {
  dict set parts memories [list memories $memory_root $memory_lead]
  set bist_root_names {}
  foreach gate $memory_gates root $bist_roots {
    dict lappend bist_root_names [$gate getName] [$root getName]
    dict set parts [$gate getName] [list test_gate $gate 0]
    dict set bist_parts [$root getName] [list memories $root $memory_lead [$gate getName]]
  }
}
set chains {}
foreach name [concat [dict keys $parts] [dict keys $bist_parts]] {
  dict set chains $name {}
}

estimate_parasitics -placement
foreach {group fixed_target} [list $parts 0 $bist_parts 1] {
  for {set round 1} {$round <= $delay_rounds && [dict size $group] > 0} {incr round} {
    set latencies {}
    set leading   {}
    foreach name [dict keys $group] {
      dict set latencies $name [part_latency [dict get $group $name]]
      lappend leading [expr {[dict get $latencies $name] + [lindex [dict get $group $name] 2]}]
    }
    if {!$fixed_target && $round == 1} {
      set target [tcl::mathfunc::max {*}$leading]
    }
    set aims {}
    foreach name [dict keys $group] {
      lassign [dict get $group $name] kind cell lead base
      set from [expr {$base eq "" ? $target : [part_latency [dict get $parts $base]]}]
      dict set aims $name [expr {$from - $lead}]
    }
    set changed 0
    foreach name [dict keys $group] {
      puts [format "clock balance: round %d %-26s %3d delay cells, latency %.3f ns, aim %.3f ns" \
        $round $name [llength [dict get $chains $name]] [dict get $latencies $name] [dict get $aims $name]]
    }
    foreach name [dict keys $group] {
      lassign [dict get $group $name] kind cell lead
      set short [expr {[dict get $aims $name] - [dict get $latencies $name]}]
      set chain [dict get $chains $name]

      # One cell's delay, from the chain so far or a first guess
      set step 0.1
      if {[llength $chain] > 1} {
        set arrivals {}
        foreach buffer $chain {
          lappend arrivals [get_property [get_pins $buffer/A] arrival_max_rise]
        }
        set step [expr {max(0.05, ([tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]) \
          / ([llength $chain] - 1))}]
      }
      set cells [expr {int(round($short / $step))}]
      if {abs($short) < $delay_aim || $cells == 0} {
        continue
      }
      if {$cells < 0 && [llength $chain] == 0} {
        continue
      }
      if {$cells < 0} {
        set drop  [lrange $chain end+[expr {$cells + 1}] end]
        remove_buffers {*}$drop
        dict set chains $name [lrange $chain 0 end-[llength $drop]]
        set changed 1
        continue
      }

      # Behind a gate the chain follows its output; elsewhere it comes
      # between the port's net and the part's first cells
      set place [$cell getLocation]
      if {$kind eq "registers"} {
        set place [[lindex $cell 0] getLocation]
      }
      set location [list [microns [lindex $place 0]] [microns [lindex $place 1]]]
      for {set i 0} {$i < $cells} {incr i} {
        if {$kind eq "gate"} {
          set unit [lindex [split $name .] 0]
          set buffer [insert_buffer -net [[$cell findITerm GCLK] getNet] -buffer_cell $delay_cell \
            -location $location -buffer_name clkdly_gated_$unit -net_name clkdly_gated_$unit]
        } elseif {$kind eq "test_gate"} {
          # The chain leaves out the BIST clock pins' buffer, which has one of
          # its own
          set unit  [lindex [split $name .] 0]
          set loads {}
          foreach iterm [[[$cell findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni [dict get $bist_root_names [$cell getName]]} {
              lappend loads [get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
            }
          }
          set buffer [insert_buffer -load_pins $loads -buffer_cell $delay_cell -location $location \
            -buffer_name clkdly_gated_$unit -net_name clkdly_gated_$unit]
        } else {
          set loads {}
          foreach root [expr {$kind eq "registers" ? $cell : [list $cell]}] {
            lappend loads [get_full_name [get_pins [$root getName]/A]]
          }
          set buffer [insert_buffer -load_pins $loads -buffer_cell $delay_cell -location $location \
            -buffer_name clkdly_clk_core_$name -net_name clkdly_clk_core_$name]
        }
        lappend chain [get_full_name $buffer]
      }
      dict set chains $name $chain
      set changed 1
    }
    if {!$changed} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# Chains stay as built through the repairs that follow
foreach name [dict keys $chains] {
  if {[llength [dict get $chains $name]] > 0} {
    set_dont_touch [get_cells [dict get $chains $name]]
  }
}
set parts [dict merge $parts $bist_parts]
foreach name [dict keys $parts] {
  puts [format "clock balance: %-26s %3d delay cells, latency %.3f ns" \
    $name [llength [dict get $chains $name]] [part_latency [dict get $parts $name]]]
}
