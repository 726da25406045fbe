# ===========================================================================
# report.tcl  Reports and verdicts of the static checks
# ===========================================================================

# Each check gathers the result files of its sessions into one report that
# ends in a PASS or FAIL line. A missing or unreadable result fails.

proc usage {} {
  puts stderr "usage: tclsh report.tcl CHECK REPORT ARGUMENTS"
  exit 2
}

# Lines of a result file as lists; a missing file stops the check
proc read_result {file} {
  if {![file readable $file]} {
    error "no result $file"
  }
  set stream [open $file]
  set lines {}
  foreach line [split [read $stream] \n] {
    if {[string trim $line] ne ""} {
      lappend lines $line
    }
  }
  close $stream
  if {[llength $lines] == 0} {
    error "empty result $file"
  }
  return $lines
}

# The one line of a result that starts with a key, as a list
proc result_line {lines key} {
  set found [lsearch -all -inline -index 0 $lines $key]
  if {[llength $found] != 1} {
    error "result has [llength $found] lines '$key'"
  }
  return [lindex $found 0]
}

# Words of a result line, each required to be a number
proc numbers {line args} {
  set values {}
  foreach index $args {
    set value [lindex $line $index]
    if {![string is double -strict $value]} {
      error "'$line' holds no number at word $index"
    }
    lappend values $value
  }
  return $values
}

proc percent {part whole} {
  return [expr {100.0 * $part / $whole}]
}

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

# Arguments: result files of the sessions, one a corner and mode
proc flat_timing {report results} {
  set rows {}
  set paths {}
  set compares {}
  set failures {}
  set worst [dict create setup {} hold {}]
  foreach file $results {
    set lines [read_result $file]
    lassign [result_line $lines session] - corner mode
    set figures [dict create]
    foreach key {setup_wns setup_tns setup_violations hold_wns hold_tns hold_violations
                 edge_setup_wns edge_hold_wns crossing_slack} {
      dict set figures $key [numbers [result_line $lines $key] 1]
    }
    lappend rows [list $corner $mode $figures]
    foreach kind {path edge_path} {
      foreach line [lsearch -all -inline -index 0 $lines $kind] {
        if {[llength $line] != 6 || ![string is double -strict [lindex $line 2]]} {
          error "unreadable path line '$line' in $file"
        }
        lappend paths [list $kind $corner $mode {*}[lrange $line 1 end]]
      }
    }
    foreach check {setup hold} {
      set slack [dict get $figures ${check}_wns]
      set count [dict get $figures ${check}_violations]
      if {$slack < 0.0 || $count > 0} {
        lappend failures [format "%s %.3f ns at %d endpoints (%s %s)" $check $slack $count $corner $mode]
      }
      if {[dict get $worst $check] eq "" || $slack < [lindex [dict get $worst $check] 0]} {
        dict set worst $check [list $slack "$corner $mode"]
      }
    }

    # Worst memory test compare of each check, corrected to the BIST clock
    lassign [numbers [result_line $lines memory_macros] 1] macros
    foreach check {setup hold} {
      set line [result_line $lines memory_$check]
      if {[llength $line] != 7} {
        error "unreadable memory test line '$line' in $file"
      }
      lassign [numbers $line 1 2 4 5] slack timed test_arrival functional_arrival
      lappend compares [list $corner $mode $check $slack $timed $test_arrival $functional_arrival \
        [lindex $line 3] [lindex $line 6] $macros]
      if {$slack < 0.0} {
        lappend failures [format "memory test compare %s %.3f ns at %s (%s %s)" $check $slack [lindex $line 3] \
          $corner $mode]
      }
    }
  }
  if {[llength $rows] == 0} {
    error "no session results"
  }

  set out [open $report w]
  puts $out "Flat timing of fde_top with the routed fde_branch netlist in each branch instance"
  puts $out "Slack in ns with 5% OCV derates, propagated clocks and extracted parasitics of both levels."
  puts $out "Edge: paths through a branch instance's pins. Crossing: the branch's Gray count into its"
  puts $out "synchronizer under the branch's own bound, worst of the four instances."
  puts $out ""
  puts $out [format "%-6s %-6s %10s %10s %6s %10s %10s %6s %10s %10s %10s" \
    Corner Mode "Setup WNS" "Setup TNS" Viol "Hold WNS" "Hold TNS" Viol "Edge setup" "Edge hold" Crossing]
  foreach row $rows {
    lassign $row corner mode figures
    puts $out [format "%-6s %-6s %10.3f %10.3f %6d %10.3f %10.3f %6d %10.3f %10.3f %10.3f" $corner $mode \
      {*}[lmap key {setup_wns setup_tns setup_violations hold_wns hold_tns hold_violations
                    edge_setup_wns edge_hold_wns crossing_slack} { dict get $figures $key }]]
  }
  puts $out ""
  foreach {kind title} {path "Worst paths of each corner, mode and check"
                        edge_path "Worst path across a branch edge of each corner, mode and check"} {
    puts $out $title
    foreach path [lsearch -all -inline -index 0 $paths $kind] {
      lassign $path - corner mode check slack start arrow end
      puts $out [format "  %-5s %-5s %-5s %8.3f  %s -> %s" $corner $mode $check $slack $start $end]
    }
    puts $out ""
  }

  puts $out "Memory test compare: worst slack from a macro's read data into its compare registers, timed"
  puts $out "from the functional read clock and corrected by the BIST clock's arrival less the read clock's"
  puts $out "(late for setup, early for hold). Arrivals in ns at the BIST clock pin and the read clock pin."
  puts $out [format "  %-5s %-5s %-5s %8s %8s %8s %8s %6s  %s" Corner Mode Check Slack Timed BIST Read Macros Macro]
  foreach compare $compares {
    lassign $compare corner mode check slack timed test_arrival functional_arrival macro end macros
    puts $out [format "  %-5s %-5s %-5s %8.3f %8.3f %8.3f %8.3f %6d  %s -> %s" $corner $mode $check $slack $timed \
      $test_arrival $functional_arrival $macros $macro $end]
  }
  puts $out ""

  set summary [format "worst setup %.3f ns (%s), worst hold %.3f ns (%s)" \
    {*}[dict get $worst setup] {*}[dict get $worst hold]]
  foreach check {setup hold} {
    set own [lsort -real -index 3 [lsearch -all -inline -index 2 $compares $check]]
    append summary [format ", memory test compare %s %.3f ns" $check [lindex $own 0 3]]
  }
  if {[llength $failures] > 0} {
    set verdict "FAIL flat-timing: negative slack, [join $failures {; }]"
  } else {
    set verdict "PASS flat-timing: no negative slack in [llength $rows] corners and modes, $summary"
  }
  puts $out $verdict
  close $out
  puts $verdict
  return [expr {[llength $failures] == 0}]
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Arguments: insertion and skew limits, then the result of each session
proc clock_tree {report insertion_limit skew_limit results} {
  set failures {}
  set out [open $report w]
  puts $out "Clock arrival at every flop and memory clock pin of the die"
  puts $out "Arrivals in ns from each clock's port, late with the SDC's 5% derate; nominal without it."
  puts $out "Clock gates pass the clock on and are no sinks, and neither are latches, which are listed."
  puts $out ""

  set judged 0
  foreach result $results {
    set lines [read_result $result]
    lassign [result_line $lines session] - corner mode
    puts $out "== $corner corner, $mode mode"

    # Sink counts, once a session
    puts $out [format "  %-10s %-10s %8s %9s %22s %8s" Clock Level Flops Memories "Late arrival range" Latches]
    foreach line [lsearch -all -inline -index 0 $lines level] {
      if {[llength $line] != 6} {
        error "unreadable level line '$line' in $result"
      }
      lassign $line - clock level flops memories latches
      set spread [lsearch -all -inline -index 2 [lsearch -all -inline -index 1 \
        [lsearch -all -inline -index 0 $lines level_spread] $clock] $level]
      set range ""
      if {[llength $spread] == 1} {
        set range [format "%.3f to %.3f" {*}[numbers [lindex $spread 0] 3 4]]
      }
      puts $out [format "  %-10s %-10s %8d %9d %22s %8d" $clock $level $flops $memories $range $latches]
    }

    # Latches by clock, with the phase in which each is transparent
    set latch_lines [lsearch -all -inline -index 0 $lines latch]
    foreach line $latch_lines {
      if {[llength $line] != 5 || [lindex $line 3] ni {high low}} {
        error "unreadable latch line '$line' in $result"
      }
    }
    set session_latches [llength $latch_lines]
    puts $out "  $session_latches latches, no sinks"
    foreach line $latch_lines {
      lassign $line - clock level phase pin
      puts $out [format "    %-9s %-10s open while %-4s  %s" $clock $level $phase $pin]
    }
    foreach clock {clk_core clk_radio clk_reg} {
      lassign [numbers [result_line [lsearch -all -inline -index 1 $lines $clock] earliest] 2] earliest
      lassign [numbers [result_line [lsearch -all -inline -index 1 $lines $clock] latest] 2] latest
      lassign [numbers [result_line [lsearch -all -inline -index 1 $lines $clock] nominal] 2 3] nominal_first nominal_last
      set earliest_pin [lindex [result_line [lsearch -all -inline -index 1 $lines $clock] earliest] 3]
      set latest_pin   [lindex [result_line [lsearch -all -inline -index 1 $lines $clock] latest] 3]
      set skew [expr {$latest - $earliest}]
      puts $out [format "  %-9s insertion %.3f ns, skew %.3f ns; nominal insertion %.3f ns, skew %.3f ns" \
        $clock $latest $skew $nominal_last [expr {$nominal_last - $nominal_first}]]
      puts $out "            latest   $latest_pin"
      puts $out "            earliest $earliest_pin"
      if {$clock eq "clk_core"} {
        set test_line [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $lines test_pins] $clock]
        if {[llength $test_line] != 1 || [llength [lindex $test_line 0]] != 3} {
          error "no count of the memories' BIST clock pins in $result"
        }
        set test_pins [lindex $test_line 0 2]
        puts $out "            $test_pins memory BIST clock pins among the sinks"
        if {$test_pins == 0} {
          lappend failures "no memory BIST clock pin on clk_core ($corner $mode)"
        }
      }
      if {$clock eq "clk_core" && $corner eq "slow" && $mode eq "func"} {
        set judged 1
        set core_figures [format "clk_core insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f) at the slow corner,\
          %d latches left out" $latest $insertion_limit $skew $skew_limit $session_latches]
        if {$latest > $insertion_limit} {
          lappend failures [format "clk_core insertion %.3f ns over %.1f at %s" $latest $insertion_limit $latest_pin]
        }
        if {$skew > $skew_limit} {
          lappend failures [format "clk_core skew %.3f ns over %.1f, from %s to %s" \
            $skew $skew_limit $earliest_pin $latest_pin]
        }
      }
    }
    puts $out ""
  }
  if {!$judged} {
    error "no result of clk_core at the slow corner in the functional mode"
  }

  if {[llength $failures] > 0} {
    set verdict "FAIL clock-tree: [join $failures {; }]"
  } else {
    set verdict "PASS clock-tree: $core_figures"
  }
  puts $out $verdict
  close $out
  puts $verdict
  return [expr {[llength $failures] == 0}]
}

# ---------------------------------------------------------------------------
# Clock slew
# ---------------------------------------------------------------------------

# Arguments: the result of each session
proc clock_slew {report results} {
  set kinds {buffer inverter gate logic register latch memory}
  set rows {}
  set failures {}
  set worst {}
  foreach file $results {
    set lines [read_result $file]
    lassign [result_line $lines session] - corner mode

    # Limits as the SDC set them, by clock and edge
    set limits [lsearch -all -inline -index 0 $lines limit]
    if {[llength $limits] == 0} {
      error "no clock in $file"
    }
    set unlimited {}
    set values {}
    foreach line $limits {
      lassign $line - clock rise fall
      foreach value [list $rise $fall] {
        if {$value eq "none"} {
          lappend unlimited $clock
        } elseif {[string is double -strict $value]} {
          lappend values $value
        } else {
          error "unreadable limit line '$line' in $file"
        }
      }
    }
    if {[llength $unlimited] > 0} {
      lappend failures "the $mode SDC sets no clock-path transition limit on [join [lsort -unique $unlimited] {, }]\
        ($corner $mode)"
    }
    set limit [expr {[llength $values] > 0 ? [tcl::mathfunc::min {*}$values] : ""}]

    # Pin counts by kind and level
    set counts [dict create]
    set total 0
    foreach line [lsearch -all -inline -index 0 $lines count] {
      lassign $line - kind level count
      if {$kind ni $kinds || $level ni {top branch} || ![string is integer -strict $count]} {
        error "unreadable count line '$line' in $file"
      }
      dict set counts "$kind $level" $count
      incr total $count
    }
    foreach level {top branch} {
      if {![dict exists $counts "register $level"]} {
        error "no register clock pin at the $level level in $file"
      }
    }

    # Worst pin of each level, as {slew limit margin pin level kind}
    set level_worst {}
    foreach line [lsearch -all -inline -index 0 $lines worst] {
      if {[llength $line] != 7 || ![string is double -strict [lindex $line 1]]} {
        error "unreadable worst line '$line' in $file"
      }
      lappend level_worst [lrange $line 1 end]
    }
    if {[llength $level_worst] != 2} {
      error "[llength $level_worst] worst lines in $file, one a level expected"
    }
    set session_worst [lindex [lsort -real -decreasing -index 0 $level_worst] 0]
    if {$worst eq "" || [lindex $session_worst 0] > [lindex $worst 0]} {
      set worst [list {*}$session_worst $corner $mode]
    }

    lassign [numbers [result_line $lines over] 1] over
    set over_pins [lmap line [lsearch -all -inline -index 0 $lines over_pin] { lrange $line 1 end }]
    if {$over > 0} {
      if {[llength $over_pins] == 0} {
        error "$over pins over the limit but none listed in $file"
      }
      lassign [lindex $over_pins 0] slew pin_limit - pin
      lappend failures [format "%d pins over the %s ns limit at %s %s, worst %.3f ns at %s" \
        $over $pin_limit $corner $mode $slew $pin]
    }

    # Latch clock pins, counted apart from the flops
    set latch_pins [lmap line [lsearch -all -inline -index 0 $lines latch] { lrange $line 1 end }]
    set latch_count 0
    foreach level {top branch} {
      if {[dict exists $counts "latch $level"]} {
        incr latch_count [dict get $counts "latch $level"]
      }
    }
    if {[llength $latch_pins] != $latch_count} {
      error "[llength $latch_pins] latch pins listed for $latch_count counted in $file"
    }

    lappend rows [list $corner $mode $total $over $limit $counts $level_worst $over_pins $limits $latch_pins]
  }
  if {[llength $rows] == 0} {
    error "no session results"
  }

  set out [open $report w]
  puts $out "Slew at every clock-network input of the die, top and branch instances"
  puts $out "Slews in ns, the worse of rise and fall, each session with its corner's extraction. The limit is"
  puts $out "the clock-path transition limit that the mode's SDC sets."
  puts $out ""
  puts $out [format "%-6s %-6s %7s %6s %7s %7s  %s" Corner Mode Pins Over Limit Worst "Worst pin"]
  foreach row $rows {
    lassign $row corner mode total over limit counts level_worst
    set session_worst [lindex [lsort -real -decreasing -index 0 $level_worst] 0]
    set limit_text none
    if {$limit ne ""} {
      set limit_text [format %.3f $limit]
    }
    puts $out [format "%-6s %-6s %7d %6d %7s %7.3f  %s" $corner $mode $total $over $limit_text \
      [lindex $session_worst 0] [lindex $session_worst 3]]
  }
  puts $out ""
  puts $out "Pins of each kind, top and branches. Logic is any other cell on a clock, such as a mux."
  puts $out "Register counts the flops, and latches are counted apart."
  puts $out [format "%-6s %-6s %-7s %8s %9s %6s %6s %9s %6s %7s" Corner Mode Level {*}[lmap kind $kinds { string totitle $kind }]]
  foreach row $rows {
    lassign $row corner mode - - - counts
    foreach level {top branch} {
      puts $out [format "%-6s %-6s %-7s %8d %9d %6d %6d %9d %6d %7d" $corner $mode $level \
        {*}[lmap kind $kinds { expr {[dict exists $counts "$kind $level"] ? [dict get $counts "$kind $level"] : 0} }]]
    }
  }
  puts $out ""
  puts $out "Latch clock pins of each session"
  foreach row $rows {
    lassign $row corner mode - - - - - - - latch_pins
    puts $out "  $corner $mode: [llength $latch_pins] latch pins"
    foreach entry [lsort -index 0 $latch_pins] {
      puts $out [format "    %-6s %s" [lindex $entry 1] [lindex $entry 0]]
    }
  }
  puts $out ""
  puts $out "Worst pin of each level"
  foreach row $rows {
    lassign $row corner mode - - - - level_worst
    foreach entry $level_worst {
      lassign $entry slew - - pin level kind
      puts $out [format "  %-5s %-5s %-6s %.3f  %-8s %s" $corner $mode $level $slew $kind $pin]
    }
  }
  puts $out ""
  puts $out "Limits of each clock, rise and fall"
  foreach row $rows {
    lassign $row corner mode - - - - - - limits
    puts $out "  $corner $mode: [join [lmap line $limits { lrange $line 1 end }] {; }]"
  }
  set listed [concat {*}[lmap row $rows { lindex $row 7 }]]
  if {[llength $listed] > 0} {
    puts $out ""
    puts $out "Pins over their limit, up to ten a session"
    foreach row $rows {
      lassign $row corner mode - - - - - over_pins
      foreach entry $over_pins {
        lassign $entry slew limit - pin level kind
        puts $out [format "  %-5s %-5s %.3f over %s  %-8s %s" $corner $mode $slew $limit $kind $pin]
      }
    }
  }
  puts $out ""

  if {[llength $failures] > 0} {
    set verdict "FAIL clock-slew: [join $failures {; }]"
  } else {
    lassign $worst slew limit - pin - - corner mode
    set pins [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]]
    set verdict [format "PASS clock-slew: %d clock-network inputs within the %s ns limit in %d corners and modes,\
      worst %.3f ns at %s (%s %s)" $pins $limit [llength $rows] $slew $pin $corner $mode]
  }
  puts $out $verdict
  close $out
  puts $verdict
  return [expr {[llength $failures] == 0}]
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

# Figures of one result: the room judged (core, or the strip at the top),
# the starting utilization with the floorplan's scan and hold allowances,
# and cells and memories over the core beside the partitions
proc utilization_figures {file} {
  set lines [read_result $file]
  lassign [result_line $lines level] - level stage
  lassign [numbers [result_line $lines die] 1 2] die_width die_height
  lassign [numbers [result_line $lines core] 1 2 3] core_width core_height core_area
  lassign [numbers [result_line $lines partitions] 1 2] partitions partition_area
  lassign [numbers [result_line $lines beside] 1] beside
  lassign [numbers [result_line $lines strip] 1 2] strip_width strip_area
  lassign [numbers [result_line $lines cells] 1] cells
  lassign [numbers [result_line $lines memories] 1] memories
  lassign [numbers [result_line $lines scan] 1] scan
  lassign [numbers [result_line $lines hold] 1 2] memory_inputs hold
  lassign [numbers [result_line $lines spares] 1] spares
  return [dict create level $level stage $stage die_width $die_width die_height $die_height \
    core_area $core_area partitions $partitions beside $beside strip_area $strip_area \
    cells $cells memories $memories scan $scan hold $hold memory_inputs $memory_inputs spares $spares]
}

# Arguments: target, tolerance in points, aspect and its relative
# tolerance, then the branch's start and final results and the top's
proc utilization {report target tolerance aspect aspect_tolerance branch_start branch_final top_start top_final} {
  set failures {}
  set out [open $report w]
  puts $out "Utilization of both levels at the floorplan and on the final database"
  puts $out "Areas in um2. Start counts the netlist's cells, the scan flops' extra area, two delay cells"
  puts $out "on each memory input, the spare clusters and the memories, over the core of the branch and"
  puts $out "over the strip of the top between the branches. Final counts cells and memories, fillers"
  puts $out "left out, over the core of the branch and over the core beside the four branches at the top."
  puts $out ""
  puts $out [format "%-10s %-9s %10s %10s %10s %10s %10s %10s %11s %11s %8s %8s" \
    Level Stage Cells Scan Hold Spares Memories Room "Beside" Strip "Netlist" "Util"]

  set summary {}
  set outlines {}
  foreach {file role} [list $branch_start "branch start" $branch_final "branch final" \
                            $top_start "top start" $top_final "top final"] {
    set figures [utilization_figures $file]
    dict with figures {}
    set is_top [expr {$partitions > 0}]
    if {[string match *start $role]} {
      set room [expr {$is_top ? $strip_area : $core_area}]
      set netlist [percent [expr {$cells + $memories}] $room]
      set util [percent [expr {$cells + $scan + $hold + $spares + $memories}] $room]
      if {abs($util - $target) > $tolerance} {
        lappend failures [format "%s starting utilization %.1f%% is not %.0f%% within %.1f" \
          $level $util $target $tolerance]
      }
      lappend summary [format "%s starts at %.1f%%" $level $util]
    } else {
      set room $beside
      set netlist [percent [expr {$cells + $memories}] $room]
      set util $netlist
      lappend summary [format "%s ends at %.1f%%" $level $util]
    }
    if {[string match *final $role]} {
      set scan   -
      set hold   -
      set spares -
    } else {
      set scan   [format %.0f $scan]
      set hold   [format %.0f $hold]
      set spares [format %.0f $spares]
    }
    puts $out [format "%-10s %-9s %10.0f %10s %10s %10s %10.0f %10.0f %11.0f %11.0f %7.1f%% %7.1f%%" \
      $level $stage $cells $scan $hold $spares $memories $room $beside $strip_area $netlist $util]
    if {[string match branch* $role]} {
      set ratio [expr {$die_width / $die_height}]
      set outline [format "%s %s outline %.2f x %.2f um, %.4f:1" $level $stage $die_width $die_height $ratio]
      lappend outlines $outline
      if {abs($ratio / $aspect - 1.0) > $aspect_tolerance} {
        lappend failures [format "%s %s outline %.4f:1 is not %.1f:1 within %.0f%%" \
          $level $stage $ratio $aspect [expr {100.0 * $aspect_tolerance}]]
      }
    } else {
      lappend outlines [format "%s %s die %.2f x %.2f um with %d partitions" \
        $level $stage $die_width $die_height $partitions]
    }
  }
  puts $out ""
  puts $out "Netlist: cells and memories alone over the same room. Util: the figure of the stage."
  puts $out [join $outlines \n]
  puts $out ""
  if {[llength $failures] > 0} {
    set verdict "FAIL utilization: [join $failures {; }]"
  } else {
    set verdict [format "PASS utilization: %s (start %.0f%% within %.1f, branch %.1f:1 within %.0f%%)" \
      [join $summary {, }] $target $tolerance $aspect [expr {100.0 * $aspect_tolerance}]]
  }
  puts $out $verdict
  close $out
  puts $verdict
  return [expr {[llength $failures] == 0}]
}

# ---------------------------------------------------------------------------
# Gated share
# ---------------------------------------------------------------------------

# Arguments: the limit in percent, the branch's result and the top's. The
# top's result lists its partitions and whether a top gate feeds each one.
proc gated_share {report limit branch_file top_file} {
  set out [open $report w]
  puts $out "Core flops whose clock pin is reached through a clock gate"
  puts $out ""
  set levels {}
  foreach file [list $branch_file $top_file] {
    set lines [read_result $file]
    lassign [numbers [result_line $lines level] 3 4 5] flops gated memories
    set name [lindex [result_line $lines level] 1]
    set latches [lsearch -all -inline -index 0 $lines latch]
    foreach line $latches {
      if {[llength $line] != 4} {
        error "unreadable latch line '$line' in $file"
      }
    }
    dict set levels $name [dict create flops $flops gated $gated memories $memories \
      gates [lsearch -all -inline -index 0 $lines gate] \
      partitions [lsearch -all -inline -index 0 $lines partition] latches $latches]
  }
  if {![dict exists $levels fde_branch] || ![dict exists $levels fde_top]} {
    error "results of fde_branch and fde_top expected, found [dict keys $levels]"
  }
  set branch [dict get $levels fde_branch]
  set top    [dict get $levels fde_top]
  set instances [dict get $top partitions]
  if {[llength $instances] == 0} {
    error "the top's clock reaches no branch instance"
  }

  # The whole die: the top once and the branch once a partition. A branch
  # behind a gate of the top has every flop gated.
  set die_flops [dict get $top flops]
  set die_gated [dict get $top gated]
  foreach instance $instances {
    lassign $instance - name behind_gate
    set die_flops [expr {$die_flops + [dict get $branch flops]}]
    set die_gated [expr {$die_gated + ($behind_gate ? [dict get $branch flops] : [dict get $branch gated])}]
  }

  puts $out [format "%-12s %9s %10s %10s %8s %6s" Level Instances "Core flops" Gated Share Gates]
  foreach {name count} [list fde_top 1 fde_branch [llength $instances]] {
    set level [dict get $levels $name]
    puts $out [format "%-12s %9d %10d %10d %7.1f%% %6d" $name $count [dict get $level flops] \
      [dict get $level gated] [percent [dict get $level gated] [dict get $level flops]] \
      [llength [dict get $level gates]]]
  }
  set share [percent $die_gated $die_flops]
  puts $out [format "%-12s %9s %10d %10d %7.1f%%" die "" $die_flops $die_gated $share]
  puts $out ""
  puts $out "Flops behind each clock gate"
  foreach name {fde_top fde_branch} {
    foreach gate [lsort -integer -decreasing -index 3 [dict get $levels $name gates]] {
      lassign $gate - instance master count
      puts $out [format "  %-10s %-32s %-16s %6d" $name $instance $master $count]
    }
  }
  puts $out "Branch instances on the top's clock tree (1 behind a top gate):"
  foreach instance [lsort -index 1 $instances] {
    puts $out "  [lindex $instance 1] [lindex $instance 2]"
  }
  puts $out ""

  # Latches on the clock are no core flops
  set die_latches [expr {[llength [dict get $top latches]] + [llength $instances] * [llength [dict get $branch latches]]}]
  puts $out "Latches on the clock, not counted as core flops: $die_latches in the die"
  foreach name {fde_top fde_branch} {
    foreach latch [dict get $levels $name latches] {
      lassign $latch - instance master gate
      puts $out [format "  %-10s %-40s %-16s behind %s" $name $instance $master [expr {$gate eq "-" ? "no gate" : $gate}]]
    }
  }
  puts $out ""
  if {$share < $limit} {
    set verdict [format "FAIL gated-share: %.1f%% of %d core flops behind a clock gate, under %.0f%%, %d latches left out" \
      $share $die_flops $limit $die_latches]
  } else {
    set verdict [format "PASS gated-share: %.1f%% of %d core flops behind a clock gate, at least %.0f%%, %d latches left out" \
      $share $die_flops $limit $die_latches]
  }
  puts $out $verdict
  close $out
  puts $verdict
  return [expr {$share >= $limit}]
}

# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

if {$argc < 2} {
  usage
}
lassign $argv check report
set arguments [lrange $argv 2 end]
set status [catch {
  switch -- $check {
    flat-timing   { flat_timing $report $arguments }
    clock-tree    { clock_tree $report {*}[lrange $arguments 0 1] [lrange $arguments 2 end] }
    clock-slew    { clock_slew $report $arguments }
    utilization   { utilization $report {*}$arguments }
    gated-share   { gated_share $report {*}$arguments }
    default       { usage }
  }
} passed]
if {$status} {
  foreach channel [file channels file*] {
    close $channel
  }
  set verdict "FAIL $check: the check could not be judged: $passed"
  set out [open $report a]
  puts $out $verdict
  close $out
  puts $verdict
  exit 2
}
exit [expr {$passed ? 0 : 1}]
