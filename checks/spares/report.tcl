# ===========================================================================
# report.tcl  Report and verdict of the spare cell check
# ===========================================================================

# Arguments: the report, then the result of each level. A missing, empty
# or cut result, or a line that cannot be read, fails the check.
proc read_level {file} {
  if {![file readable $file]} {
    error "no result $file"
  }
  set stream [open $file]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set level [dict create kinds {} ties {} faults {} uses {}]
  foreach line $lines {
    switch -- [lindex $line 0] {
      level    { dict set level name [lindex $line 1]; dict set level cells [lindex $line 2]
                 dict set level clusters [lindex $line 3] }
      kind     { dict lappend level kinds [lrange $line 1 4] }
      pins     { dict set level tied [lindex $line 1]; dict set level open [lindex $line 2] }
      revision { dict set level revision [lrange $line 1 2] }
      tie      { dict lappend level ties [lindex $line 1] }
      taken    { dict set level taken [lindex $line 1] }
      use      { dict lappend level uses [lindex $line 1] }
      fault    { dict lappend level faults [lindex $line 1] }
      end      { dict set level end [lindex $line 1] }
      default  { error "unreadable line in $file: $line" }
    }
  }
  foreach key {name cells clusters tied open taken revision end} {
    if {![dict exists $level $key]} {
      error "$file has no line '$key'"
    }
  }
  if {[dict get $level end] != [llength [dict get $level faults]]} {
    error "$file lists [llength [dict get $level faults]] of its [dict get $level end] faults"
  }
  return $level
}

proc report {report_file result_files} {
  set out [open $report_file w]
  puts $out "Spare cells and revision ties of the routed levels"
  puts $out ""
  puts $out "Every spare input must be on a tie cell of its cluster (reset pins high, all others low),"
  puts $out "every spare output open, every spare inside its cluster's planned box, and every planned"
  puts $out "spare present. A spare that the patch stage took keeps its place and dont_touch, drives"
  puts $out "loads and has no open input. The listing of each level gives every spare with its pins."
  puts $out ""
  puts $out [format "%-11s %-8s %-16s %8s %8s" Level Kind Master Found Planned]
  set faults {}
  set summary {}
  set levels {}
  foreach file $result_files {
    set level [read_level $file]
    set name [dict get $level name]
    lappend levels $level
    foreach text [dict get $level faults] {
      lappend faults "$name: $text"
    }
    set found 0
    set planned 0
    foreach kind [dict get $level kinds] {
      lassign $kind kind master have want
      puts $out [format "%-11s %-8s %-16s %8d %8d" $name $kind $master $have $want]
      incr found $have
      incr planned $want
      if {$have < $want} {
        lappend faults "$name has $have $kind of $want planned"
      }
    }
    lappend summary [format "%s %d of %d in %d clusters, %d taken" $name $found $planned [dict get $level clusters] \
      [dict get $level taken]]
  }
  puts $out ""
  foreach level $levels {
    lassign [dict get $level revision] have want
    puts $out [format "%s: %d cells planned %d clusters, %d inputs tied, %d outputs open, %d of %d revision ties" \
      [dict get $level name] [dict get $level cells] [dict get $level clusters] \
      [dict get $level tied] [dict get $level open] $have $want]
    foreach line [dict get $level ties] {
      puts $out "  $line"
    }
    puts $out [format "%s: %d spares taken by the patch stage" [dict get $level name] [dict get $level taken]]
    foreach line [dict get $level uses] {
      puts $out "  $line"
    }
  }
  if {[llength $faults] > 0} {
    puts $out ""
    puts $out "Faults"
    foreach text [lrange $faults 0 49] {
      puts $out "  $text"
    }
    if {[llength $faults] > 50} {
      puts $out "  and [expr {[llength $faults] - 50}] more"
    }
    set verdict "FAIL spares: [llength $faults] faults, first [lindex $faults 0]"
  } else {
    set verdict "PASS spares: [join $summary {, }], all others tied and open"
  }
  puts $out ""
  puts $out $verdict
  close $out
  puts $verdict
  return [expr {[llength $faults] == 0}]
}

set report_file [lindex $argv 0]
if {[catch {report $report_file [lrange $argv 1 end]} passed]} {
  set verdict "FAIL spares: the check could not run: $passed"
  set out [open $report_file a]
  puts $out $verdict
  close $out
  puts $verdict
  exit 1
}
exit [expr {$passed ? 0 : 1}]
