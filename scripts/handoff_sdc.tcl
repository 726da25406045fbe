# ===========================================================================
# handoff_sdc.tcl  Stand-alone SDC of one level and mode
# ===========================================================================

set sdc_file      $::env(SDC)
set helper_file   $::env(SIGNOFF_HELPER)
set output_file   $::env(HANDOFF_SDC)
set corners       $::env(HANDOFF_CORNERS)
set arrival_files $::env(HANDOFF_ARRIVALS)

if {[llength $corners] == 0 || [llength $corners] != [llength $arrival_files]} {
  error "handoff sdc: corners {$corners} and arrivals {$arrival_files} do not pair"
}

proc read_text {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

# ---------------------------------------------------------------------------
# Arrivals of each corner
# ---------------------------------------------------------------------------

# One file a corner from a session of its own, as sign-off times it
set clock_kinds {}
set helpers     {}
set arrivals    {}
foreach corner $corners arrival_file $arrival_files {
  set lines [split [string trimright [read_text $arrival_file] \n] \n]
  set session [split [lindex $lines 0] \t]
  if {[lindex $lines end] ne "end" || [lindex $session 0] ne "session" || [llength $session] != 6} {
    error "handoff sdc: $arrival_file is cut short or has no session line"
  }
  if {[lindex $session 3] ne $corner || [lindex $session 5] ne $sdc_file} {
    error "handoff sdc: $arrival_file is not of $sdc_file at $corner"
  }
  dict set corner_names $corner [lindex $session 4]
  set kinds {}
  foreach line [lrange $lines 1 end-1] {
    set fields [split $line \t]
    switch -- [lindex $fields 0]:[llength $fields] {
      clock:3 {
        dict set kinds [lindex $fields 1] [lindex $fields 2]
      }
      helper:5 {
        lassign $fields kind clock registers mean pin
        dict set helpers $clock $corner [dict create registers $registers mean $mean pin $pin]
      }
      arrival:4 {
        lassign $fields kind clock pin time
        dict set arrivals $clock $pin $corner $time
      }
      default {
        error "handoff sdc: $arrival_file: unreadable line '$line'"
      }
    }
  }
  if {$clock_kinds eq ""} {
    set clock_kinds $kinds
  } elseif {$kinds ne $clock_kinds} {
    error "handoff sdc: $arrival_file has other clocks than [lindex $arrival_files 0]"
  }
}

# ---------------------------------------------------------------------------
# Reference pins
# ---------------------------------------------------------------------------

# The helper picks, at each corner, the register nearest that corner's
# mean. One pin must serve every corner, so each clock gets a register and
# a fixed offset added to its arrival: at each corner d is the helper's
# pin's arrival less the register's, the offset is midway between the
# smallest and largest d, to 0.1 ps, and the residual is the largest
# |d - offset|. The register with the smallest residual to 0.5 ps wins,
# then the one with the smaller offset, then the first name.
set clocks {}
dict for {clock by_corner} $helpers {
  if {[dict size $by_corner] != [llength $corners]} {
    error "handoff sdc: $clock has a helper's pin at [dict keys $by_corner] only"
  }
  set ranked {}
  dict for {pin times} [dict get $arrivals $clock] {
    if {[dict size $times] != [llength $corners]} {
      continue
    }
    set gaps {}
    dict for {corner time} $times {
      set helper_pin [dict get $by_corner $corner pin]
      lappend gaps [expr {[dict get $arrivals $clock $helper_pin $corner] - $time}]
    }
    set low    [tcl::mathfunc::min {*}$gaps]
    set high   [tcl::mathfunc::max {*}$gaps]
    set offset [expr {round(($low + $high) / 2 * 1e4) / 1e4}]
    set gap    [expr {max($high - $offset, $offset - $low)}]
    lappend ranked [list [expr {round($gap * 2e3)}] [expr {abs($offset)}] $pin $gap $offset]
  }
  if {![llength $ranked]} {
    error "handoff sdc: no register of $clock has an arrival at every corner"
  }
  set ranked [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $ranked]]]
  lassign [lindex $ranked 0] rounded size pin gap offset
  dict set clocks $clock [dict create pin $pin gap $gap offset $offset]
}

# ---------------------------------------------------------------------------
# Budget references as text
# ---------------------------------------------------------------------------

# Words that replace each clock's helper call
dict for {clock facts} $clocks {
  set words($clock) "-clock $clock -reference_pin \[get_pins {[dict get $facts pin]}\]"
}

set clock_width [expr {max(5, [tcl::mathfunc::max {*}[lmap clock [dict keys $clocks] { string length $clock }]])}]
set row "#   %-*s  %9s  %-16s  %9s  %9s  %9s"
set table [list \
  "# Port budgets count from one reference pin of each clock, plus a fixed" \
  "# offset. Sign-off's helper picks, in a session of each corner, the" \
  "# register clock pin nearest that corner's mean arrival. The pin and" \
  "# offset written here keep nearest the helper's pin's arrival at every" \
  "# corner, both taken on the routed netlist with sign-off's extraction" \
  "# of the corner. Arrivals in ns, each midway between early and late;" \
  "# Reference is the pin's arrival plus the offset:" \
  "#" \
  [format $row $clock_width Clock Registers Corner Mean Helper Reference]]
dict for {clock facts} $clocks {
  set label $clock
  set count [dict get $helpers $clock [lindex $corners 0] registers]
  foreach corner $corners {
    set helper [dict get $helpers $clock $corner]
    lappend table [format $row $clock_width $label $count \
      [dict get $corner_names $corner] [format %.4f [dict get $helper mean]] \
      [format %.4f [dict get $arrivals $clock [dict get $helper pin] $corner]] \
      [format %.4f [expr {[dict get $arrivals $clock [dict get $facts pin] $corner] + [dict get $facts offset]}]]]
    set label ""
    set count ""
  }
}
lappend table "#" [format "#   %-*s  %9s  %s" $clock_width Clock "Offset ns" "Reference pin"]
dict for {clock facts} $clocks {
  lappend table [format "#   %-*s  %9s  %s" $clock_width $clock [format %+.4f [dict get $facts offset]] [dict get $facts pin]]
}

# Each offset as a variable: an input delay adds it, an output delay
# subtracts it
set offset_width [expr {[string length _reference_offset] + $clock_width}]
lappend table "" "# Offsets of the reference pins, in ns"
dict for {clock facts} $clocks {
  lappend table [format "set %-*s %+.4f" $offset_width ${clock}_reference_offset [dict get $facts offset]]
}

# The helper propagates every real clock once the tree is built
set real_clocks [dict keys [dict filter $clock_kinds value real]]
if {[llength $real_clocks] == [dict size $clock_kinds]} {
  set propagated {[all_clocks]}
} else {
  set propagated "\[get_clocks {$real_clocks}\]"
}
lappend table "" "# Budgets follow the routed clock tree" "set_propagated_clock $propagated"

# ---------------------------------------------------------------------------
# Stand-alone text
# ---------------------------------------------------------------------------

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

# A budget line with its delay moved by its clock's reference offset:
# an input delay adds the offset, an output delay subtracts it
proc offset_value {line clocks} {
  set pattern {^(\s*)(set_input_delay|set_output_delay)(\s+-clock (\w+) -reference_pin \[get_pins \{[^{}]*\}\]\s+(?:-max\s+|-min\s+)?)(\[expr \{[^{}]*\}\]|[^\s\[\]{}]+)(\s.*)$}
  if {[llength $clocks] != 1 || ![regexp $pattern $line -> indent command head clock value tail]} {
    error "handoff sdc: cannot move the delay of '[string trim $line]' by a reference offset"
  }
  set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
  if {[regexp {^\[expr \{(.*)\}\]$} $value -> inner]} {
    set value $inner
  }
  # The longer delay leaves the source's column padding out of line
  regsub {^\s+} $tail " " tail
  return "$indent$command$head\[expr {$value $sign \$${clock}_reference_offset}\]$tail"
}

# One line with each '{*}$variable' of a helper call, or '{*}[at_mean_arrival
# CLOCK]', written out
proc resolve_line {line} {
  set done   ""
  set clocks {}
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
    lappend clocks $clock
    set words $::words($clock)
    if {[lindex $spaces 1] >= [lindex $spaces 0]} {
      set words "[format %-*s $::width $words] "
    }
    append done [string range $line 0 [lindex $whole 0]-1] $words
    set line [string range $line [lindex $whole 1]+1 end]
  }
  append done $line
  if {[llength $clocks]} {
    set done [offset_value $done $clocks]
  }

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
  puts [format "handoff sdc: %s from %s, %.1f ps from the helper's pins" $clock [dict get $facts pin] \
    [expr {[dict get $facts gap] * 1e3}]]
}
puts "handoff sdc: wrote $output_file"
