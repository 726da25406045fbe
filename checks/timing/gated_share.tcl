# ===========================================================================
# gated_share.tcl  Core flops behind a clock gate in one database
# ===========================================================================

# The kit's tables alone, and the slow-corner Liberty of cells and
# memories, which tells the kind of each cell. The branch's view is not
# read, so the branch stays a block without Liberty at the top.
set layout_corners {}
source $::env(FLOW_DIR)/kit.tcl
read_liberty $platform_dir/lib/[dict get $stdcell_corner_files slow]
foreach master $memory_masters {
  read_liberty $sram_dir/lib/${master}_[dict get $memory_corner_suffixes slow].lib
}
read_db $::env(CHECK_DB)

set block  [ord::get_db_block]
set clock  $::env(CHECK_CLOCK)
set result [open $::env(CHECK_RESULT) w]

# ---------------------------------------------------------------------------
# Cell kinds from Liberty
# ---------------------------------------------------------------------------

# Masters whose Liberty holds a latch, as the timer reads them
set latch_masters [dict create]
foreach cell [all_registers -level_sensitive -cells] {
  dict set latch_masters [get_name [get_lib_cells -of_objects $cell]] 1
}

# Kind of a master: gate, repeater, flop, latch, memory, partition or
# other. A block without Liberty is a hardened partition, whose flops its
# own database counts. Latches are no core flops and are listed apart.
proc master_kind {master} {
  if {[info exists ::kinds($master)]} {
    return $::kinds($master)
  }
  set lib_cell [get_lib_cells -quiet */[$master getName]]
  if {[llength $lib_cell] == 0} {
    set kind [expr {[$master isBlock] ? "partition" : "other"}]
  } elseif {[get_property $lib_cell is_clock_gate]} {
    set kind gate
  } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    set kind repeater
  } elseif {[get_property $lib_cell is_memory] || [get_property $lib_cell is_macro]} {
    set kind memory
  } elseif {[dict exists $::latch_masters [$master getName]]} {
    set kind latch
  } elseif {[get_property $lib_cell is_sequential]} {
    set kind flop
  } else {
    set kind other
  }
  set ::kinds($master) $kind
  return $kind
}

# Whether an instance pin is a clock input in Liberty
proc clock_input {iterm} {
  set master [[$iterm getInst] getMaster]
  set lib_pin [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
  return [expr {[llength $lib_pin] > 0 && [get_property $lib_pin is_clock]}]
}

# ---------------------------------------------------------------------------
# Trace from the clock port
# ---------------------------------------------------------------------------

# Each net is followed with the clock gate that it lies behind, if any;
# repeaters pass the clock on unchanged and a gate's clock input starts a
# gated branch
set port [$block findBTerm $clock]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "gated share: no net on the port $clock"
}
set pending [list [list [$port getNet] ""]]
set seen [dict create]
set flops 0
set gated 0
set behind [dict create]
set partitions {}
set latches {}
set memories 0
set strange {}
while {[llength $pending] > 0} {
  lassign [lindex $pending end] net gate
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [master_kind [$inst getMaster]]
    set next_gate $gate
    switch -- $kind {
      gate {
        if {![clock_input $iterm]} {
          lappend strange "[$inst getName]/[[$iterm getMTerm] getName]"
          continue
        }
        set next_gate [$inst getName]
        dict set behind $next_gate [list [[$inst getMaster] getName] 0]
      }
      repeater {}
      flop {
        if {![clock_input $iterm]} {
          lappend strange "[$inst getName]/[[$iterm getMTerm] getName]"
          continue
        }
        incr flops
        if {$gate ne ""} {
          incr gated
          dict set behind $gate [list [lindex [dict get $behind $gate] 0] \
            [expr {[lindex [dict get $behind $gate] 1] + 1}]]
        }
        continue
      }
      latch {
        if {![clock_input $iterm]} {
          lappend strange "[$inst getName]/[[$iterm getMTerm] getName]"
          continue
        }
        lappend latches [list [$inst getName] [[$inst getMaster] getName] [expr {$gate eq "" ? "-" : $gate}]]
        continue
      }
      memory {
        incr memories
        continue
      }
      partition {
        lappend partitions [list [$inst getName] [expr {$gate ne ""}]]
        continue
      }
      default {
        # Antenna diodes of the routes load a clock net and pass nothing on
        if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
          lappend strange "[$inst getName]/[[$iterm getMTerm] getName]"
        }
        continue
      }
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] $next_gate]
      }
    }
  }
}

# A clock that reaches logic other than repeaters, gates and clock pins
# leaves the share undefined
if {[llength $strange] > 0} {
  error "gated share: $clock reaches [llength $strange] pins that are no clock input: [lrange $strange 0 4]"
}
if {$flops == 0} {
  error "gated share: $clock reaches no flop"
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

puts $result [list level [$block getName] $clock $flops $gated $memories]
dict for {name entry} $behind {
  puts $result [list gate $name {*}$entry]
}
foreach partition $partitions {
  puts $result [list partition {*}$partition]
}
foreach latch $latches {
  puts $result [list latch {*}$latch]
}
close $result
puts [format "gated share: %s, %d of %d flops on %s behind %d gates, %d latches apart" \
  [$block getName] $gated $flops $clock [dict size $behind] [llength $latches]]
