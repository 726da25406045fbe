# ===========================================================================
# spares.tcl  Spare cells and revision ties of one routed level
# ===========================================================================

set layout_corners {}
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/spares.tcl
read_db $::env(CHECK_DB)

set block   [ord::get_db_block]
set faults  {}
set listing [open $::env(CHECK_LISTING) w]
puts $listing [join {level kind name master cluster x_um y_um status dont_touch pins} \t]

proc fault {text} {
  lappend ::faults $text
}

# Pins of a net other than the given one, and its ports
proc other_pins {net iterm} {
  set pins {}
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lappend pins [[$other getInst] getName]/[[$other getMTerm] getName]
    }
  }
  foreach port [$net getBTerms] {
    lappend pins [$port getName]
  }
  return $pins
}

# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------

# The placement stage's plan must follow the cluster and count of
# spares.tcl, so that a plan with fewer clusters cannot lower the bar
set stream [open $::env(CHECK_PLAN)]
set plan_lines [split [string trim [read $stream]] \n]
close $stream
set planned_clusters [dict create]
foreach line $plan_lines {
  switch -- [lindex $line 0] {
    level     { set plan_level    [lindex $line 1] }
    cells     { set plan_cells    [lindex $line 1] }
    clusters  { set plan_count    [lindex $line 1] }
    kinds     { set plan_members  [lrange $line 1 end] }
    high_pins { set plan_high     [lrange $line 1 end] }
    cluster   { dict set planned_clusters [lindex $line 1] [lrange $line 3 6] }
    default   { error "spares: unknown line in $::env(CHECK_PLAN): $line" }
  }
}
foreach name {plan_level plan_cells plan_count plan_members plan_high} {
  if {![info exists $name]} {
    error "spares: $::env(CHECK_PLAN) has no line [string range $name 5 end]"
  }
}
if {$plan_level ne $level || $plan_level ne [$block getName]} {
  error "spares: the plan is of $plan_level, the database of [$block getName]"
}
lassign [spare_tie_counts] high_ties low_ties
set members [dict create]
dict for {kind master_name} $spare_kinds {
  dict set members $kind $master_name
}
for {set tie 0} {$tie < $high_ties} {incr tie} {
  dict set members tiehi$tie $spare_tie_high
}
for {set tie 0} {$tie < $low_ties} {incr tie} {
  dict set members tielo$tie $spare_tie_low
}
set expected_count [spare_cluster_count $plan_cells]
if {$plan_count != $expected_count} {
  fault "the plan has $plan_count clusters where $plan_cells cells need $expected_count"
}
if {$plan_members ne $members} {
  fault "the plan's cluster is {$plan_members}, not {$members}"
}
if {[dict size $planned_clusters] != $plan_count} {
  fault "the plan places [dict size $planned_clusters] of its $plan_count clusters"
}

# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------

# Spares that the patch stage took, one a line with its use. Such a spare
# keeps its place and dont_touch, drives a net with loads, and has every
# input on a net; the inputs that its use leaves stay on their ties.
set taken [dict create]
set stream [open $::env(CHECK_TAKEN)]
foreach line [split [string trim [read $stream]] \n] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 2 || ![regexp {^spare_\d+_\w+$} [lindex $fields 0]]} {
    error "spares: unreadable line in $::env(CHECK_TAKEN): $line"
  }
  dict set taken [lindex $fields 0] [lindex $fields 1]
}
close $stream
set taken_found 0

set found [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict set found [$inst getName] $inst
  }
}
set kind_found   [dict create]
set kind_planned [dict create]
set tied_inputs  0
set open_outputs 0
dict for {cluster box} $planned_clusters {
  lassign $box left bottom right top
  dict for {kind master_name} $members {
    set name spare_${cluster}_$kind
    dict incr kind_planned $kind
    if {![dict exists $found $name]} {
      fault "$name is missing"
      continue
    }
    set inst [dict get $found $name]
    dict unset found $name
    dict incr kind_found $kind
    if {[[$inst getMaster] getName] ne $master_name} {
      fault "$name is a [[$inst getMaster] getName], not a $master_name"
    }

    # Inside the cluster's box
    set inst_box [$inst getBBox]
    if {[microns [$inst_box xMin]] < $left - 1e-3 || [microns [$inst_box xMax]] > $right + 1e-3 ||
        [microns [$inst_box yMin]] < $bottom - 1e-3 || [microns [$inst_box yMax]] > $top + 1e-3} {
      fault [format "%s at (%.2f, %.2f) um is out of its cluster (%.2f, %.2f) to (%.2f, %.2f) um" $name \
        [microns [$inst_box xMin]] [microns [$inst_box yMin]] $left $bottom $right $top]
    }

    # A taken spare: dont_touch, its output driving loads, no input open
    set pins {}
    if {[dict exists $taken $name]} {
      incr taken_found
      if {![$inst isDoNotTouch]} {
        fault "taken spare $name is not dont_touch"
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          fault "taken spare $name/[$mterm getName] is open"
          lappend pins "[$mterm getName]:open"
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
          set loads [other_pins $net $iterm]
          if {[llength $loads] == 0} {
            fault "taken spare $name/[$mterm getName] drives no load"
          }
          lappend pins "[$mterm getName]->[join $loads ,]"
        } else {
          lappend pins "[$mterm getName]<-[$net getName]"
        }
      }
      puts $listing [join [list $level $kind $name $master_name $cluster \
        [format %.2f [microns [$inst_box xMin]]] [format %.2f [microns [$inst_box yMin]]] \
        [$inst getPlacementStatus] [$inst isDoNotTouch] "taken: [dict get $taken $name]; [join $pins " "]"] \t]
      continue
    }

    # Inputs on a tie cell of the cluster, the reset high and the rest
    # low; outputs open, tie outputs on spare inputs of the cluster alone.
    # A tie whose loads were all taken drives nothing.
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        set want [expr {$pin in $plan_high ? $spare_tie_high : $spare_tie_low}]
        set driver ""
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set driver [$other getInst]
            }
          }
        }
        if {$driver eq "" || [[$driver getMaster] getName] ne $want ||
            ![string match spare_${cluster}_tie* [$driver getName]] || [llength [$net getBTerms]] > 0} {
          set source [expr {$driver eq "" ? "nothing" : [$driver getName]}]
          fault "$name/$pin is not tied to a $want of its cluster but to $source"
          lappend pins "$pin<-$source"
        } else {
          incr tied_inputs
          lappend pins "$pin<-[$driver getName]"
        }
      } elseif {[string match spare_*_tie* $name]} {
        set loads [expr {$net eq "NULL" ? {} : [other_pins $net $iterm]}]
        set strays {}
        foreach load $loads {
          if {![string match spare_${cluster}_* $load]} {
            lappend strays $load
          }
        }
        set cluster_taken [llength [lsearch -all -glob [dict keys $taken] spare_${cluster}_*]]
        if {([llength $loads] == 0 && $cluster_taken == 0) || [llength $strays] > 0} {
          fault "$name/$pin drives [llength $loads] pins, [llength $strays] outside its cluster [lrange $strays 0 2]"
        }
        lappend pins "$pin->[llength $loads]"
      } else {
        set loads [expr {$net eq "NULL" ? {} : [other_pins $net $iterm]}]
        if {[llength $loads] > 0} {
          fault "$name/$pin is connected to [lrange $loads 0 2]"
          lappend pins "$pin->[join $loads ,]"
        } else {
          incr open_outputs
          lappend pins "$pin->open"
        }
      }
    }
    puts $listing [join [list $level $kind $name $master_name $cluster \
      [format %.2f [microns [$inst_box xMin]]] [format %.2f [microns [$inst_box yMin]]] \
      [$inst getPlacementStatus] [$inst isDoNotTouch] [join $pins " "]] \t]
  }
}
foreach name [dict keys $found] {
  fault "$name is in no planned cluster"
}
if {$taken_found != [dict size $taken]} {
  fault "$taken_found of the [dict size $taken] taken spares found in the clusters"
}

# ---------------------------------------------------------------------------
# Revision ties
# ---------------------------------------------------------------------------

# Together in one row, side by side and fixed, each listed with its loads
set revision_ties {}
foreach inst [$block getInsts] {
  if {[string match $revision_pattern [$inst getName]] && [[$inst getMaster] getName] in $revision_masters} {
    lappend revision_ties [list [[$inst getBBox] xMin] $inst]
  }
}
set revision_ties [lsort -integer -index 0 $revision_ties]
set revision_count [dict get $revision_counts $level]
if {[llength $revision_ties] != $revision_count} {
  fault "[llength $revision_ties] revision ties under $revision_pattern, $revision_count planned"
}
set revision_lines {}
set previous ""
foreach item $revision_ties {
  set inst [lindex $item 1]
  set box  [$inst getBBox]
  set iterm ""
  foreach candidate [$inst getITerms] {
    if {[$candidate isOutputSignal]} {
      set iterm $candidate
    }
  }
  set net   [expr {$iterm eq "" ? "NULL" : [$iterm getNet]}]
  set loads [expr {$net eq "NULL" ? {} : [other_pins $net $iterm]}]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fault "revision tie [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {$previous ne "" && ([$box yMin] != [[$previous getBBox] yMin] || [$box xMin] != [[$previous getBBox] xMax])} {
    fault "revision tie [$inst getName] does not abut [$previous getName]"
  }
  set previous $inst
  lappend revision_lines [format "%-30s %-13s (%.2f, %.2f) um %-5s net %s, %d loads %s" [$inst getName] \
    [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]] [$inst getPlacementStatus] \
    [expr {$net eq "NULL" ? "none" : [$net getName]}] [llength $loads] [lrange $loads 0 3]]
  puts $listing [join [list $level revision [$inst getName] [[$inst getMaster] getName] - \
    [format %.2f [microns [$box xMin]]] [format %.2f [microns [$box yMin]]] \
    [$inst getPlacementStatus] [$inst isDoNotTouch] \
    "[expr {$iterm eq "" ? "-" : [[$iterm getMTerm] getName]}]->[join $loads ,]"] \t]
}
close $listing

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

set result [open $::env(CHECK_RESULT) w]
puts $result [list level $level $plan_cells $plan_count]
foreach kind [dict keys $members] {
  set have [expr {[dict exists $kind_found $kind] ? [dict get $kind_found $kind] : 0}]
  set want [expr {[dict exists $kind_planned $kind] ? [dict get $kind_planned $kind] : 0}]
  puts $result [list kind $kind [dict get $members $kind] $have $want]
}
puts $result [list pins $tied_inputs $open_outputs]
puts $result [list taken [dict size $taken]]
dict for {name use} $taken {
  puts $result [list use "$name: $use"]
}
puts $result [list revision [llength $revision_ties] $revision_count]
foreach line $revision_lines {
  puts $result [list tie $line]
}
foreach text $faults {
  puts $result [list fault $text]
}
puts $result [list end [llength $faults]]
close $result
puts "spares: $level, [dict size $planned_clusters] clusters, [llength $faults] faults"
