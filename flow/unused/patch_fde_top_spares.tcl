# ===========================================================================
# patch_fde_top_spares.tcl  The top's repair from spare cells alone, unused
# ===========================================================================

# Not part of the build. At commit 1704d9f this file is flow/patch_fde_top.tcl
# and the top's patch stage runs it: the arm test reads block_index_next
# with 11 complements from spare cells. It routes clean, but the test then
# misses setup by 2.726 ns at the slow corner (runs/top_45_patch.rst, step
# b), so the top's patch stage gives the arm registers new logic instead.

# Two changes of fde_seq (FDE equalizer on IHP SG13G2: specification,
# section 5.2):
#
# - An arm request is tested against the block index after the cycle's
#   action, block_index_next, in place of block_index_q. The base netlist
#   loads block_index_q's registers with block_index_next at their data
#   pins, so the logic of the arm test reads those nets instead. The test's
#   cells that read block_index_q, directly or through a buffer or
#   inverter that other logic shares, take the data pin's net, or its
#   complement from a spare cell where the base has none.
# - The settle register takes no action in the cycle after an arm request:
#   a spare multiplexer passes its old data, or 0 while arm_pulse is high.

set index_pattern   {^u_seq\.block_index_q\\?\[(\d+)\\?\]}
set arm_pattern     {^u_seq\.(armed_q|start_block_q\\?\[\d+\\?\]|flags_q\\?\[1\\?\])}
set settled_pattern {^u_seq\.settled_q}
set pulse_pattern   {^u_regs\.arm_pulse_q}

proc top_registers {pattern} {
  return [lsearch -all -inline -regexp [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
}

# Registers, latches, clock gates and macros end the logic cones
proc top_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]]}]
}

# Index registers by bit, and the registers whose next state the arm test
# sets
set index_registers [dict create]
foreach name [top_registers $index_pattern] {
  regexp $index_pattern $name -> bit
  dict set index_registers $bit [patch_inst $name]
}
set arm_registers [lmap name [top_registers $arm_pattern] {patch_inst $name}]
set settled [top_registers $settled_pattern]
set pulse   [top_registers $pulse_pattern]
if {[dict size $index_registers] != 16 || [llength $arm_registers] != 18 || [llength $settled] != 1 ||
    [llength $pulse] != 1} {
  error [format "patch: %d index, %d arm, %d settle and %d arm pulse registers found, not 16, 18, 1 and 1" \
    [dict size $index_registers] [llength $arm_registers] [llength $settled] [llength $pulse]]
}

# Output nets of the index registers, by name, and their data nets
set index_bits [dict create]
set next_nets  [dict create]
dict for {bit inst} $index_registers {
  dict set index_bits [[patch_iterm $inst Q] getNet] $bit
  dict set next_nets $bit [[patch_iterm $inst D] getNet]
}

# ---------------------------------------------------------------------------
# The arm test's logic
# ---------------------------------------------------------------------------

# Gates that the arm registers' data pins read, back to registers, ports
# and macros
set cone [dict create]
set stack {}
foreach inst $arm_registers {
  lappend stack [[patch_iterm $inst D] getNet]
}
while {[llength $stack] > 0} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  set driver [patch_driver $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  if {[dict exists $cone [$inst getName]] || [top_sequential $inst]} {
    continue
  }
  dict set cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend stack [$iterm getNet]
    }
  }
}

# A gate of the test is its own if all that it drives is the arm
# registers' data pins or other gates of its own
set arm_data [dict create]
foreach inst $arm_registers {
  dict set arm_data [$inst getName]/D 1
}
set own [dict create]
proc top_own {inst} {
  set name [$inst getName]
  if {[dict exists $::own $name]} {
    return [dict get $::own $name]
  }
  dict set ::own $name 1
  set result 1
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [patch_loads [$output getNet]] {
      set load [$iterm getInst]
      if {[dict exists $::arm_data [$load getName]/[[$iterm getMTerm] getName]]} {
        continue
      }
      if {![dict exists $::cone [$load getName]] || ![top_own $load]} {
        set result 0
      }
    }
  }
  dict set ::own $name $result
  return $result
}

# The bit and polarity of block_index_q that a net carries through buffers
# and inverters, or "" for any other net
proc top_index_chain {net} {
  set polarity 0
  while {![dict exists $::index_bits $net]} {
    set driver [patch_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[patch_iterm $inst A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set polarity [expr {1 - $polarity}]
      set net [[patch_iterm $inst A] getNet]
    } else {
      return ""
    }
  }
  return [list [dict get $::index_bits $net] $polarity]
}

# Whether a net depends on block_index_q through gates
set depends [dict create]
proc top_depends {net} {
  set name [$net getName]
  if {[dict exists $::index_bits $net]} {
    return 1
  }
  if {[dict exists $::depends $name]} {
    return [dict get $::depends $name]
  }
  dict set ::depends $name 0
  set driver [patch_driver $net]
  set result 0
  if {$driver ne "" && ![top_sequential [$driver getInst]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [top_depends [$iterm getNet]]} {
        set result 1
      }
    }
  }
  dict set ::depends $name $result
  return $result
}

# The pins where the test's own gates read block_index_q: each must read
# it through buffers and inverters alone
set frontier {}
dict for {name inst} $cone {
  if {![top_own $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![top_depends [$iterm getNet]]} {
      continue
    }
    set net [$iterm getNet]
    set driver [patch_driver $net]
    if {$driver ne "" && [dict exists $cone [[$driver getInst] getName]] && [top_own [$driver getInst]]} {
      continue
    }
    set chain [top_index_chain $net]
    if {$chain eq ""} {
      error "patch: $name/[[$iterm getMTerm] getName] reads block_index_q through logic that others share"
    }
    lappend frontier [list $iterm {*}$chain]
  }
}
set shared 0
dict for {name inst} $cone {
  if {![top_own $inst]} {
    incr shared
  }
}
puts [format "patch: the arm test has %d gates, %d of its own, and reads block_index_q at %d pins" \
  [dict size $cone] [expr {[dict size $cone] - $shared}] [llength $frontier]]

# ---------------------------------------------------------------------------
# block_index_next and its complement
# ---------------------------------------------------------------------------

# Spare kinds that serve as an inverter, each with the inputs that the
# signal takes; the rest of a spare's inputs stay tied
set inverter_kinds {
  inv   {A}
  nor2  {A B}
  nand2 {A B}
  ao21  {A1 A2 B1}
  nand3 {A B C}
}

# Complement of block_index_next of a bit: the input net of an inverter
# that drives the data pin, or else a spare, of the kinds above, from the
# clusters nearest the index register
set complement_nets [dict create]
proc top_complement {bit} {
  if {[dict exists $::complement_nets $bit]} {
    return [dict get $::complement_nets $bit]
  }
  set next [dict get $::next_nets $bit]
  set driver [patch_driver $next]
  if {$driver ne "" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
    set net [[patch_iterm [$driver getInst] A] getNet]
    puts "patch: block_index_next\[$bit\] complement from [$net getName] of the base"
  } else {
    set register [dict get $::index_registers $bit]
    set best ""
    foreach {kind pins} $::inverter_kinds {
      foreach name [lrange [patch_free_spares $kind $register] 0 0] {
        set distance [patch_distance [patch_inst $name] $next]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $name $pins]
        }
      }
    }
    if {$best eq ""} {
      error "patch: no spare left for the complement of block_index_next\[$bit\]"
    }
    lassign $best distance name pins
    set spare [patch_take_spare $name "complement of u_seq block_index_next\[$bit\]"]
    set net [odb::dbNet_create [ord::get_db_block] patch_block_index_next_n_$bit]
    foreach pin $pins {
      patch_move [patch_iterm $spare $pin] $next
    }
    foreach iterm [$spare getITerms] {
      if {[$iterm isOutputSignal]} {
        patch_move $iterm $net
      }
    }
    puts [format "patch: block_index_next\[%d\] complement from spare %s, %.1f um from the data net" \
      $bit $name [microns $distance]]
  }
  dict set ::complement_nets $bit $net
  return $net
}

foreach entry $frontier {
  lassign $entry iterm bit polarity
  set net [expr {$polarity ? [top_complement $bit] : [dict get $next_nets $bit]}]
  patch_move $iterm $net
}

# ---------------------------------------------------------------------------
# The settle register
# ---------------------------------------------------------------------------

# A spare multiplexer of the nearest cluster: A0 the old data, A1 its tie
# low, S the arm pulse's net of the base nearest to it with room for a load
set settled_inst [patch_inst [lindex $settled 0]]
set settled_data [patch_iterm $settled_inst D]
set old_data     [$settled_data getNet]
set mux_name     [lindex [patch_free_spares mux2 $settled_inst] 0]
if {$mux_name eq ""} {
  error "patch: no spare multiplexer left for the settle register"
}
set mux [patch_take_spare $mux_name "u_seq settled_q data, 0 while arm_pulse is high"]
set pulse_nets [patch_tree_nets [[patch_iterm [patch_inst [lindex $pulse 0]] Q] getNet]]
set pulse_net  [patch_nearest_net $mux $pulse_nets]
set pulse_distance [patch_distance $mux $pulse_net]
set settle_net [odb::dbNet_create $block patch_settled_next]
patch_move [patch_iterm $mux A0] $old_data
patch_move [patch_iterm $mux S] $pulse_net
patch_move [$mux findITerm X] $settle_net
patch_move $settled_data $settle_net
puts [format "patch: settle register's data through spare %s, select from %s, %.1f um away" $mux_name \
  [$pulse_net getName] [microns $pulse_distance]]
