# ===========================================================================
# supply_check.tcl  Stops on a supply pin left off its net
# ===========================================================================

global_connect
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  error "supply: [llength $unconnected] supply pins unconnected, such as [lrange $unconnected 0 4]"
}
