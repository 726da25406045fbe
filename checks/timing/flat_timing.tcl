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
