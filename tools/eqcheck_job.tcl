# ===========================================================================
# eqcheck_job.tcl  Netlist copy and job file of an equivalence check
# ===========================================================================

# Arguments from tools.mk. The check folder is the real one, since the
# checker refuses symbolic links, and the reference lies in its in/ folder.
lassign $argv check_dir top netlist hints budget clocks constants dropped
set libraries [lrange $argv 8 end]

# ---------------------------------------------------------------------------
# Netlist copy without the scan outputs
# ---------------------------------------------------------------------------

# The outputs that the reference leaves out become plain wires: they leave
# the port list of the top module and its declarations
set source [open $netlist]
set text [read $source]
close $source

set module_start [string first "module $top" $text]
set header_end   [string first ";" $text $module_start]
set header       [string range $text $module_start $header_end]
foreach port $dropped {
  regsub -all "\[ \n\]*$port\[ \n\]*,|,\[ \n\]*$port\[ \n\]*(?=\\))" $header "" header
  regsub -all "output(\[^;\]*)\\m$port;" $text "wire\\1$port;" text
}
set text [string replace $text $module_start $header_end $header]

file delete -force $check_dir/in/net $check_dir/in/hints
file mkdir $check_dir/in/net
set target [open $check_dir/in/net/$top.v w]
puts -nonewline $target $text
close $target

file copy $hints $check_dir/in/hints

# ---------------------------------------------------------------------------
# Job file
# ---------------------------------------------------------------------------

# Several clocks: the pulse rule is off, so glitches and crossings are left
# to the crossing check of sign-off. Scan is held off, and the library gates
# stand for register enables.
set pairs {}
foreach constant $constants {
  lassign [split $constant =] name value
  lappend pairs "$name: $value"
}

set job [open $check_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net/$top.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: dont_care"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks {, }]\]"
puts $job "control_rule: off"
puts $job "clock_gates: as_enables"
puts $job "constants: {[join $pairs {, }]}"
puts $job "hints: \['in/hints'\]"
puts $job "budget_wall_s: $budget"
puts $job "threads: 4"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
