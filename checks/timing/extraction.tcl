# ===========================================================================
# extraction.tcl  Parasitics of one final database at every corner
# ===========================================================================

set layout_corners {}
source $::env(FLOW_DIR)/kit.tcl
read_db $::env(CHECK_DB)

set output_dir $::env(EXTRACTION_DIR)
set scales     $::env(EXTRACTION_SCALES)
file mkdir $output_dir

# Via resistance of the technology LEF. The layer settings of the layout
# stages store a tenth of it in the database, which extraction would take.
set stream [open $platform_dir/lef/sg13g2_tech.lef]
set lef [read $stream]
close $stream
regsub -all -line {#.*$} $lef {} lef
set cuts {}
foreach {- name body} [regexp -all -inline {\nLAYER\s+(\S+)(.*?)\nEND\s+\1\M} $lef] {
  if {[regexp {\mTYPE\s+CUT\s*;} $body] && [regexp {\mRESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
    dict set cuts $name $ohms
  }
}
if {[dict size $cuts] == 0} {
  error "extraction: no via resistance in the technology LEF"
}
dict for {name ohms} $cuts {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "extraction: no layer $name in [file tail $::env(CHECK_DB)]"
  }
  puts [format "extraction: %s %.3g ohm, database %.3g ohm" $name $ohms [$layer getResistance]]
  $layer setResistance $ohms
}

# Nominal extraction
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set nominal $output_dir/${level}_nominal.spef
write_spef $nominal

set stream [open $nominal]
set text [read $stream]
close $stream
file delete $nominal

# Each corner is the nominal extraction with its capacitance unit scaled,
# as in sign-off's corners, so resistance stays nominal at every corner
if {![regexp -line -indices {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $text line value unit]} {
  error "extraction: no capacitance unit in the SPEF of $level"
}
set nominal_unit [string range $text {*}$value]
set unit_name [string range $text {*}$unit]
if {![string is double -strict $nominal_unit]} {
  error "extraction: capacitance unit '$nominal_unit' of $level is no number"
}

foreach {corner scale} $scales {
  set header [format "*C_UNIT %.6g %s" [expr {$nominal_unit * $scale}] $unit_name]
  set corner_file $output_dir/${level}_$corner.spef
  set stream [open $corner_file.new w]
  puts -nonewline $stream [string replace $text {*}$line $header]
  close $stream
  file rename -force $corner_file.new $corner_file
  puts "extraction: $level $corner with capacitance $header"
}
