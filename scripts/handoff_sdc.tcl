# ===========================================================================
# handoff_sdc.tcl  Stand-alone SDC of one level and mode
# ===========================================================================

source scripts/handoff_design.tcl

set sdc_file    $::env(SDC)
set helper_file $::env(SIGNOFF_HELPER)
set output_file $::env(HANDOFF_SDC)

# ---------------------------------------------------------------------------
# Reference pins
# ---------------------------------------------------------------------------

# The mode's SDC with the sign-off helper, read behind the built tree
set ::clock_tree_built 1
source $sdc_file

# The helper records the pin of each call while the SDC is read
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),} $key -> clock
  set pin $::clock_arrival::chosen($key)
  if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
    error "handoff sdc: $clock got two reference pins in $sdc_file"
  }
  dict set references $clock $pin
}

# Each pin again after the whole SDC, with the arrivals that chose it.
# A register's arrival is midway between its early and late latency.
set clocks {}
foreach clock [all_clocks] {
  set clock [get_name $clock]
  if {![dict exists $references $clock]} {
    continue
  }
  set pin [dict get $references $clock]
  lassign [::clock_arrival::measure $clock] name pins means
  if {[lindex [at_mean_arrival $clock] end] ne $pin} {
    error "handoff sdc: the reference pin of $clock moved after it was chosen"
  }
  set pin_name [get_full_name $pin]
  if {[regexp {[{}\\]} $pin_name] || [get_pins -quiet $pin_name] ne [list $pin]} {
    error "handoff sdc: $pin_name does not name exactly its own pin"
  }
  dict set clocks $clock [dict create pin $pin_name registers [dict size $pins] \
    means $means arrivals [dict get $pins $pin]]
}
if {[dict size $clocks] != [dict size $references]} {
  error "handoff sdc: reference pins of unknown clocks [dict keys $references]"
}

# ---------------------------------------------------------------------------
# Budget references as text
# ---------------------------------------------------------------------------

# Words that replace each clock's helper call
dict for {clock facts} $clocks {
  set words($clock) "-clock $clock -reference_pin \[get_pins {[dict get $facts pin]}\]"
}

proc nanoseconds {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

set clock_width [expr {max(5, [tcl::mathfunc::max {*}[lmap clock [dict keys $clocks] { string length $clock }]])}]
set table [list \
  "# Port budgets count from a reference pin of each clock, the register clock" \
  "# pin that stays nearest the clock's mean arrival over all corners. It was" \
  "# found on the routed netlist with sign-off's extraction of each corner." \
  "# Arrivals in ns, each midway between early and late:" \
  "#" \
  [format "#   %-*s  %9s  %-16s  %7s  %9s" $clock_width Clock Registers Corner Mean Reference]]
dict for {clock facts} $clocks {
  set label $clock
  set count [dict get $facts registers]
  set means [dict get $facts means]
  set arrivals [dict get $facts arrivals]
  foreach corner $corners {
    if {![dict exists $means $corner] || ![dict exists $arrivals $corner]} {
      error "handoff sdc: no arrival of $clock at corner $corner"
    }
    lappend table [format "#   %-*s  %9s  %-16s  %7s  %9s" $clock_width $label $count \
      [dict get $corner_names $corner] [nanoseconds [dict get $means $corner]] \
      [nanoseconds [dict get $arrivals $corner]]]
    set label ""
    set count ""
  }
}
lappend table "#" [format "#   %-*s  %s" $clock_width Clock "Reference pin"]
dict for {clock facts} $clocks {
  lappend table [format "#   %-*s  %s" $clock_width $clock [dict get $facts pin]]
}

# The helper propagates every real clock once the tree is built
set real_clocks [lmap clock [all_clocks] { if {[$clock is_virtual]} continue; get_name $clock }]
if {[llength $real_clocks] == [llength [all_clocks]]} {
  set propagated {[all_clocks]}
} else {
  set propagated "\[get_clocks {$real_clocks}\]"
}
lappend table "" "# Budgets follow the routed clock tree" "set_propagated_clock $propagated"

# ---------------------------------------------------------------------------
# Stand-alone text
# ---------------------------------------------------------------------------

proc read_text {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

# Helper variables by name, whether the reference table is placed, and
# the padding of the written words in the current group of lines
set outside {}
set placed  0
set inlined {}
set width   0

set call_pattern {\{\*\}(?:\$(\w+)|\[at_mean_arrival\s+(\w+)\])}

# The widest words that a group of lines gets, so that its columns stay
# aligned
proc group_width {lines} {
  set width 0
  foreach line $lines {
    foreach {whole name clock} [regexp -all -inline $::call_pattern $line] {
      if {$name ne "" && [dict exists $::outside $name]} {
        set clock [dict get $::outside $name]
      }
      if {[info exists ::words($clock)]} {
        set width [expr {max($width, [string length $::words($clock)])}]
      }
    }
  }
  return $width
}

# One line with each '{*}$variable' of a helper call, or '{*}[at_mean_arrival
# CLOCK]', written out
proc resolve_line {line} {
  set done ""
  while {[regexp -indices "$::call_pattern\( *\)" $line whole variable call spaces]} {
    if {[lindex $variable 0] >= 0} {
      set name [string range $line {*}$variable]
      if {![dict exists $::outside $name]} {
        append done [string range $line 0 [lindex $whole 1]]
        set line [string range $line [lindex $whole 1]+1 end]
        continue
      }
      set clock [dict get $::outside $name]
    } else {
      set clock [string range $line {*}$call]
    }
    if {![info exists ::words($clock)]} {
      error "handoff sdc: $clock has no reference pin"
    }
    set words $::words($clock)
    if {[lindex $spaces 1] >= [lindex $spaces 0]} {
      set words "[format %-*s $::width $words] "
    }
    append done [string range $line 0 [lindex $whole 0]-1] $words
    set line [string range $line [lindex $whole 1]+1 end]
  }
  append done $line

  set names [join [concat at_mean_arrival mean_clock_arrival clock_arrival clock_tree_built \
    [lmap name [dict keys $::outside] { string cat {\$\{?} $name {\M} }]] |]
  if {[regexp "($names)" $done] || [string first $::helper_file $done] >= 0} {
    error "handoff sdc: cannot resolve '[string trim $done]'"
  }
  return $done
}

# A constraints file without its banner and leading blank lines
proc body {lines} {
  if {[regexp {^# =+$} [lindex $lines 0]] && [regexp {^# =+$} [lindex $lines 2]]} {
    set lines [lrange $lines 3 end]
  }
  while {[llength $lines] && [string trim [lindex $lines 0]] eq ""} {
    set lines [lrange $lines 1 end]
  }
  return $lines
}

# The lines of a constraints file, with sourced constraints inlined and
# the helper's calls written out
proc resolve_file {file} {
  set out {}
  set lines [split [string trimright [read_text $file] \n] \n]
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {$index == 0 || [string trim [lindex $lines $index-1]] eq ""} {
      set last [lsearch -regexp -start $index $lines {^\s*$}]
      set ::width [group_width [lrange $lines $index [expr {$last < 0 ? "end" : $last - 1}]]]
    }
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
      if {[file normalize $sourced] eq [file normalize $::helper_file]} {
        continue
      }
      if {![string match constraints/*.sdc $sourced]} {
        error "handoff sdc: $file sources $sourced, which the hand-off cannot carry"
      }
      lappend ::inlined $sourced
      set width $::width
      lappend out "# From [file tail $sourced]" {*}[body [resolve_file $sourced]]
      set ::width $width
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
      if {![dict exists $::clocks $clock]} {
        error "handoff sdc: $clock has no reference pin"
      }
      dict set ::outside $name $clock
      if {!$::placed} {
        lappend out {*}$::table
        set ::placed 1
      }
      continue
    }
    lappend out [resolve_line $line]
  }
  return $out
}

set lines [resolve_file $sdc_file]
if {!$placed && [dict size $clocks]} {
  error "handoff sdc: $sdc_file calls the helper in a form this script does not write out"
}
if {![regexp {^# =+$} [lindex $lines 0]] || ![regexp {^# =+$} [lindex $lines 2]]} {
  error "handoff sdc: $sdc_file has no banner"
}

set sources [join [concat $sdc_file $inlined] " and "]
set note [list \
  "# Generated by scripts/handoff_sdc.tcl from $sources," \
  "# to be read without the sign-off installation. Edit the sources instead."]
if {[string length [lindex $note 0]] > 78} {
  set note [list \
    "# Generated by scripts/handoff_sdc.tcl from $sdc_file" \
    "# and [join $inlined { and }], to be read without the" \
    "# sign-off installation. Edit the sources instead."]
}

set stream [open $output_file w]
puts $stream [join [concat [lrange $lines 0 2] [list ""] $note [lrange $lines 3 end]] \n]
close $stream

dict for {clock facts} $clocks {
  puts "handoff sdc: $clock from [dict get $facts pin]"
}
puts "handoff sdc: wrote $output_file"
