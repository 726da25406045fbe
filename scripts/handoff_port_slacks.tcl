# ===========================================================================
# handoff_port_slacks.tcl  Slack at each budgeted port, one corner
# ===========================================================================

source scripts/handoff_design.tcl

set sdc_file    $::env(SDC)
set result_file $::env(SLACK_RESULT)
set corner      [lindex $corners 0]

# A session that must stand alone runs with the sign-off installation
# hidden, and proves that it is
set hidden $::env(SLACK_HIDDEN)
if {$hidden ne "" && [file exists $hidden]} {
  error "port slacks: $hidden is within reach"
}

# ---------------------------------------------------------------------------
# Constraints as sign-off reads them
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
source $sdc_file
if {$hidden ne "" && [info commands at_mean_arrival] ne ""} {
  error "port slacks: the sign-off helper was loaded from elsewhere"
}

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics

# ---------------------------------------------------------------------------
# Budgets and slacks
# ---------------------------------------------------------------------------

# Ports with an input or output delay, as the timer holds them
set written [file rootname $result_file].held.sdc
write_sdc -no_timestamp -digits 6 $written
set stream [open $written]
set budgets {}
foreach line [split [read $stream] \n] {
  if {![regexp {^set_(input|output)_delay\s} $line -> direction]} {
    continue
  }
  if {![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> names] \
      || ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
    error "port slacks: cannot read '$line'"
  }
  set reference -
  regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference
  foreach name $names {
    dict set budgets $name [list $direction $clock $reference]
  }
}
close $stream
if {[dict size $budgets] == 0} {
  error "port slacks: $sdc_file sets no port budget"
}

# Slack at the port: the worst path from an input, the endpoint check of
# an output. A port without a checked path reads 'none'.
proc slack_text {port side} {
  set value [get_property $port slack_$side]
  if {![string is double -strict $value]} {
    error "port slacks: [get_full_name $port] has slack '$value'"
  }
  if {abs($value) > 1e6} {
    return none
  }
  return [format %.6f $value]
}

set stream [open $result_file w]
puts $stream [join [list session $level $::env(SLACK_MODE) $corner $sdc_file \
  [expr {$hidden eq "" ? "helper" : "hidden"}]] \t]
dict for {name budget} [lsort -stride 2 -index 0 $budgets] {
  lassign $budget direction clock reference
  set port [get_ports $name]
  foreach side {max min} {
    puts $stream [join [list slack $name $direction $clock $side [slack_text $port $side] $reference] \t]
  }
}
puts $stream end
close $stream
puts "port slacks: [dict size $budgets] ports of $level, $::env(SLACK_MODE) mode, at $corner"
