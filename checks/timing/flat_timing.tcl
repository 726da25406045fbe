# ===========================================================================
# flat_timing.tcl  Setup and hold of the whole die, one corner and mode
# ===========================================================================

source [file dirname [info script]]/flat_design.tcl

set mode    $::env(TIMING_MODE)
set result  [open $::env(TIMING_RESULT) w]
set details [open $::env(TIMING_PATHS) w]

# Paths of one check as {slack start end}, worst first; the full report
# goes to the detail file under a title
proc worst_paths {title side args} {
  with_output_to_variable text {
    report_checks -path_delay $side -sort_by_slack -format full_clock_expanded -fields {slew cap} \
      -digits 3 {*}$args
  }
  puts $::details "==== $title"
  puts $::details $text

  set paths {}
  set start ""
  set end ""
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      continue
    }
    if {[regexp {^Endpoint: (\S+)} $line -> end]} {
      continue
    }
    if {[regexp {^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)} $line -> slack]} {
      if {$start eq "" || $end eq ""} {
        error "flat timing: a path of '$title' without its ends"
      }
      lappend paths [list $slack $start $end]
      set start ""
      set end ""
    }
  }
  if {[llength $paths] == 0} {
    error "flat timing: no path in '$title'"
  }
  return [lsort -real -index 0 $paths]
}

# ---------------------------------------------------------------------------
# Slack summary
# ---------------------------------------------------------------------------

puts $result [format "%-18s %s %s" session $corner $mode]
foreach {check side} {setup max hold min} {
  puts $result [format "%-18s %.3f" ${check}_wns [worst_slack -$side]]
  puts $result [format "%-18s %.3f" ${check}_tns [total_negative_slack -$side]]
  puts $result [format "%-18s %d"   ${check}_violations [sta::endpoint_violation_count $side]]
}

# The branch's Gray count into its synchronizer, under the branch's own
# bound, in every instance
set crossing {}
foreach instance $branch_instances {
  lappend crossing {*}[worst_paths "$instance Gray count, $corner corner, $mode mode" max \
    -from [get_cells $instance/u_osb.radio_count_gray*] -to [get_pins $instance/u_osb.u_count_sync.sync_meta*/D]]
}
puts $result [format "%-18s %.3f" crossing_slack [lindex [lsort -real -index 0 $crossing] 0 0]]

# Paths that cross a branch's edge, which each level's own timing sees
# only against the other level's view
set edge_pins [get_pins [lmap instance $branch_instances { string cat $instance /* }]]
foreach {check side} {setup max hold min} {
  set edge [lindex [worst_paths "$check across a branch edge, $corner corner, $mode mode" $side \
    -through $edge_pins] 0]
  puts $result [format "%-18s %.3f" edge_${check}_wns [lindex $edge 0]]
  puts $result [format "%-18s %-5s %8.3f %s -> %s" edge_path $check {*}$edge]
}

# ---------------------------------------------------------------------------
# Memory test compare
# ---------------------------------------------------------------------------

# The macros' Liberty views give the read data an arc from the functional
# read clock only, so a test read is timed from that pin although the
# BIST clock of the same port launches it. Each macro's worst path into
# its compare registers is therefore moved by the difference of the two
# arrivals.
set memory_read_ports {
  RM_IHPSG13_1P_256x64_c2_bm_bist {A_CLK A_BIST_CLK A_DOUT}
  RM_IHPSG13_2P_256x32_c2_bm_bist {B_CLK B_BIST_CLK B_DOUT}
}

# Rising arrival of the clock at a macro pin, late or early
proc clock_arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "flat timing: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

set compares {}
foreach master $memory_masters {
  if {![dict exists $memory_read_ports $master]} {
    error "flat timing: no read port known for $master"
  }
  lassign [dict get $memory_read_ports $master] functional_port test_port data_port
  foreach macro [get_cells -hierarchical -filter "ref_name == $master"] {
    set name [get_full_name $macro]
    set level [lindex [split $name /] 0]
    set prefix [expr {$level in $branch_instances ? "$level/" : ""}]

    # Both clock pins carry the same clock, so the arrivals compare
    set functional [get_pins $name/$functional_port]
    set test [get_pins $name/$test_port]
    set functional_clocks [lsort [lmap clock [get_property $functional clocks] { get_name $clock }]]
    set test_clocks [lsort [lmap clock [get_property $test clocks] { get_name $clock }]]
    if {[llength $functional_clocks] != 1 || $functional_clocks ne $test_clocks} {
      error "flat timing: $name has {$functional_clocks} at $functional_port and {$test_clocks} at $test_port"
    }
    set arrivals {}
    foreach side {max min} {
      lappend arrivals [clock_arrival $functional $side] [clock_arrival $test $side]
    }
    lassign $arrivals functional_late test_late functional_early test_early

    # Compare registers of the macro's level
    set registers [get_cells -quiet ${prefix}*_test.mismatch_q*]
    if {[llength $registers] == 0} {
      error "flat timing: no compare register beside $name"
    }
    set data [get_pins $name/${data_port}*]
    set setup [lindex [worst_paths "$name test read setup, $corner corner, $mode mode" max \
      -through $data -to $registers] 0]
    set hold [lindex [worst_paths "$name test read hold, $corner corner, $mode mode" min \
      -through $data -to $registers] 0]

    # A later BIST clock takes setup slack, an earlier one hold slack
    set setup_slack [expr {[lindex $setup 0] - ($test_late - $functional_late)}]
    set hold_slack [expr {[lindex $hold 0] + ($test_early - $functional_early)}]
    lappend compares [list $name $setup_slack [lindex $setup 0] $test_late $functional_late [lindex $setup 2] \
      $hold_slack [lindex $hold 0] $test_early $functional_early [lindex $hold 2]]
  }
}
if {[llength $compares] == 0} {
  error "flat timing: no memory macro in the die"
}

# Worst corrected slack of each check with its macro and arrivals
puts $result [format "%-18s %d" memory_macros [llength $compares]]
foreach {check first} {setup 1 hold 6} {
  set worst [lindex [lsort -real -index $first $compares] 0]
  lassign [lrange $worst $first [expr {$first + 4}]] slack timed test_arrival functional_arrival end
  puts $result [format "%-18s %.3f %.3f %s %.4f %.4f %s" memory_$check $slack $timed [lindex $worst 0] \
    $test_arrival $functional_arrival $end]
}

puts $details "==== Memory test compare, $corner corner, $mode mode"
puts $details "Slack in ns corrected to the BIST clock and as timed, with the rising clock arrivals at the"
puts $details "BIST clock pin and the functional read clock pin, late for setup and early for hold"
puts $details [format "%-32s %8s %8s %8s %8s  %8s %8s %8s %8s" Macro Setup Timed BIST Read Hold Timed BIST Read]
foreach compare [lsort -index 0 $compares] {
  lassign $compare name setup_slack setup_timed test_late functional_late - \
    hold_slack hold_timed test_early functional_early
  puts $details [format "%-32s %8.3f %8.3f %8.3f %8.3f  %8.3f %8.3f %8.3f %8.3f" $name \
    $setup_slack $setup_timed $test_late $functional_late $hold_slack $hold_timed $test_early $functional_early]
}
puts $details ""

# ---------------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------------

# The three worst of each check with their ends
foreach {check side} {setup max hold min} {
  set paths [worst_paths "$check, $corner corner, $mode mode" $side -group_path_count 3 -endpoint_path_count 1]
  foreach path [lrange $paths 0 2] {
    puts $result [format "%-18s %-5s %8.3f %s -> %s" path $check {*}$path]
  }
}
close $details
close $result
