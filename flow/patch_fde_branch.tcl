# ===========================================================================
# patch_fde_branch.tcl  The branch's repair: early words on the core reset
# ===========================================================================

# fde_osb's early word registers move from the tracking reset, which either
# reset clears, to the core reset alone (FDE equalizer on IHP SG13G2:
# specification, section 5.1). Both resets leave their synchronizers on
# buffer trees. A subtree of the tracking reset that drives early word
# registers alone moves whole: its first buffer takes its input from the
# nearest net of the core reset's tree with room for a load. An early word
# register on a tracking net that also drives other loads moves by itself
# to the nearest core reset net with room. No cell is added.

# Register names as the database holds them, brackets escaped or not
set early_pattern {^u_osb\.early_words_q\\?\[\d+\\?\]}
set core_anchor   {^u_osb\.radio_idle_q}

set early {}
foreach inst [$block getInsts] {
  if {[regexp $early_pattern [$inst getName]]} {
    lappend early $inst
  }
}
set anchors [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] $core_anchor]
if {[llength $early] == 0 || [llength $anchors] != 1} {
  error "patch: [llength $early] early word registers and [llength $anchors] core reset anchors found"
}

# Roots of both trees; every early word register hangs on the tracking one
set track_root [patch_tree_root [patch_iterm [lindex $early 0] RESET_B]]
set core_root  [patch_tree_root [patch_iterm [patch_inst [lindex $anchors 0]] RESET_B]]
if {$track_root eq $core_root} {
  error "patch: the early word registers are on the core reset already"
}
foreach inst $early {
  if {[patch_tree_root [patch_iterm $inst RESET_B]] ne $track_root} {
    error "patch: [$inst getName] is not on the tracking reset [$track_root getName]"
  }
}
set early_names [dict create]
foreach inst $early {
  dict set early_names [$inst getName] 1
}

# Sinks below a net of the tracking tree: pins that are no buffer input
proc early_subtree_sinks {net} {
  set sinks {}
  foreach iterm [patch_loads $net] {
    set inst [$iterm getInst]
    if {[patch_is_buffer $inst]} {
      lappend sinks {*}[early_subtree_sinks [[patch_iterm $inst X] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc early_only {net} {
  foreach iterm [early_subtree_sinks $net] {
    if {![dict exists $::early_names [[$iterm getInst] getName]] || [[$iterm getMTerm] getName] ne "RESET_B"} {
      return 0
    }
  }
  return 1
}

# Largest subtrees of early word registers alone, and the registers on
# shared nets
set subtree_roots {}
set shared_registers {}
proc early_walk {net} {
  foreach iterm [patch_loads $net] {
    set inst [$iterm getInst]
    if {[patch_is_buffer $inst]} {
      set output [[patch_iterm $inst X] getNet]
      if {[early_only $output]} {
        lappend ::subtree_roots $inst
      } else {
        early_walk $output
      }
    } elseif {[dict exists $::early_names [$inst getName]]} {
      lappend ::shared_registers $inst
    }
  }
}
early_walk $track_root
set moved 0
foreach inst $subtree_roots {
  incr moved [llength [early_subtree_sinks [[patch_iterm $inst X] getNet]]]
}
if {$moved + [llength $shared_registers] != [llength $early]} {
  error "patch: $moved registers in subtrees and [llength $shared_registers] on shared nets, of [llength $early]"
}
puts [format "patch: %d early word registers, %d in %d subtrees of the tracking reset, %d on shared nets" \
  [llength $early] $moved [llength $subtree_roots] [llength $shared_registers]]

# The core reset's nets before the edit, which take the moved subtrees,
# and then the registers on shared nets, which may also join the moved
# subtrees' nets
set core_nets [patch_tree_nets $core_root]
foreach inst $subtree_roots {
  set net [patch_nearest_net $inst $core_nets]
  puts [format "patch: subtree %s moves to %s, %.1f um away" [$inst getName] [$net getName] \
    [microns [patch_distance $inst $net]]]
  patch_move [patch_iterm $inst A] $net
}
set core_nets [patch_tree_nets $core_root]
foreach inst $shared_registers {
  set net [patch_nearest_net $inst $core_nets]
  puts [format "patch: register %s moves to %s, %.1f um away" [$inst getName] [$net getName] \
    [microns [patch_distance $inst $net]]]
  patch_move [patch_iterm $inst RESET_B] $net
}

# Every early word register is now on the core reset
foreach inst $early {
  if {[patch_tree_root [patch_iterm $inst RESET_B]] ne $core_root} {
    error "patch: [$inst getName] is not on the core reset after the edit"
  }
}
