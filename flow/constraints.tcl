# ===========================================================================
# constraints.tcl  Functional SDC, derates and wire parasitics
# ===========================================================================

# Every pattern of the SDC must match: the object queries are wrapped while
# the file is read, and a pattern that finds nothing stops the stage.
proc read_constraints {sdc_file {drop_driving_cell 0}} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  set ::sdc_unmatched {}
  foreach query $queries {
    rename ::$query ::sdc_raw_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set flags {}
      set patterns {}
      set of_objects 0
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
          -quiet - -regexp - -nocase - -hierarchical - -hier { lappend flags $word }
          -filter { lappend flags $word [lindex $args [incr i]] }
          -of_objects { set of_objects 1; incr i }
          default { lappend patterns {*}$word }
        }
      }
      if {!$of_objects && [lsearch -exact $flags -quiet] < 0} {
        foreach pattern $patterns {
          set found [uplevel 1 [list ::sdc_raw_QUERY -quiet {*}$flags $pattern]]
          if {[llength $found] == 0} {
            lappend ::sdc_unmatched "QUERY $pattern"
          }
        }
      }
      uplevel 1 [list ::sdc_raw_QUERY {*}$args]
    }]
  }

  # Views are written without the driving cells of the ports
  set read_file $sdc_file
  if {$drop_driving_cell} {
    set read_file $::layout_dir/[file rootname [file tail $sdc_file]].view.sdc
    set source [open $sdc_file]
    set text [string map [list "\\\n" " "] [read $source]]
    close $source
    set target [open $read_file w]
    foreach line [split $text \n] {
      if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $target $line
      }
    }
    close $target
  }

  set status [catch {read_sdc $read_file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::sdc_raw_$query ::$query
  }
  if {$status} {
    error "constraints: $sdc_file could not be read: $message"
  }
  if {[llength $::sdc_unmatched] > 0} {
    error "constraints: [llength $::sdc_unmatched] patterns match nothing:\n  [join $::sdc_unmatched "\n  "]"
  }
}

# Endpoints without a constraint stop the stage
proc require_constrained_endpoints {report_file} {
  check_setup -verbose -unconstrained_endpoints > $report_file
  set stream [open $report_file]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set pins [lsearch -all -inline -regexp $lines {^\s+\S}]
  if {[llength $lines] > 0 && [lindex $lines 0] ne "" && [llength $pins] == 0} {
    error "constraints: $report_file could not be read"
  }
  if {[llength $pins] > 0} {
    error "constraints: [llength $pins] unconstrained endpoints, listed in $report_file"
  }
}

# Functional mode, without driving cells for the timing views
if {![info exists view_constraints]} {
  set view_constraints 0
}
read_constraints $::env(SDC) $view_constraints

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Layer and via parasitics of each corner. The platform's values are
# nominal, and sign-off takes 12% more capacitance at the slow corner and
# 12% less at the fast one, so the estimates of each corner do the same.
set rc_scales {slow 1.12 typ 1.00 fast 0.88}
set stream [open $platform_dir/setRC.tcl]
set rc_lines [split [read $stream] \n]
close $stream
foreach corner $layout_corners {
  set corner_option {}
  if {[llength $layout_corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach line $rc_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*\S)\s*$} $line -> command words]} {
      continue
    }
    set at [lsearch -exact $words -capacitance]
    if {$at >= 0} {
      lset words [expr {$at + 1}] [expr {[lindex $words [expr {$at + 1}]] * [dict get $rc_scales $corner]}]
    }
    $command {*}$words {*}$corner_option
  }

  # The platform's vias have a tenth of the resistance that the technology
  # LEF gives, and sign-off extracts with the LEF's, so estimates and the
  # final extraction take the LEF's values (ohms)
  set via_ohms {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
  dict for {via ohms} $via_ohms {
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}] {*}$corner_option
    [[ord::get_db_tech] findLayer $via] setResistance $ohms
  }
}
