# ===========================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ===========================================================================

source $::env(FLOW_DIR)/kit.tcl
read_db $layout_dir/gpl.odb
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/scan_chains.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Flops by clock domain
# ---------------------------------------------------------------------------

set domain_flops [dict create]
foreach {first last domain} $scan_chain_plan {
  dict set domain_flops $domain {}
}
set flop_domain [dict create]
foreach domain [dict keys $domain_flops] {
  foreach cell [all_registers -clock $domain -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $scan_flop_masters [[$inst getMaster] getName]]} {
      if {[dict exists $flop_domain $inst]} {
        error "scan: [$inst getName] is clocked by [dict get $flop_domain $inst] and $domain"
      }
      dict set flop_domain $inst $domain
      dict lappend domain_flops $domain $inst
    }
  }
}

# Every scan flop in exactly one domain
foreach inst [$block getInsts] {
  if {[dict exists $scan_flop_masters [[$inst getMaster] getName]] && ![dict exists $flop_domain $inst]} {
    error "scan: [$inst getName] is clocked by none of [dict keys $domain_flops]"
  }
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

# Flops in a serpentine over horizontal strips, so that consecutive flops
# lie close together; each domain's order is then cut into equal chains
proc serpentine {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int([microns $y] / $strip)}]
    set key [expr {$row % 2 == 0 ? [microns $x] : -[microns $x]}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set chains {}
foreach {first last domain} $scan_chain_plan {
  set count [expr {$last - $first + 1}]
  set flops [dict get $domain_flops $domain]
  set strip [expr {sqrt([microns [[$block getCoreArea] dx]] * [microns [[$block getCoreArea] dy]] \
                         / max(1, [llength $flops])) * 4.0}]
  set ordered [serpentine $flops $strip]
  set length  [expr {int(ceil(double([llength $ordered]) / $count))}]
  if {$length > $scan_chain_limit} {
    error "scan: $domain has [llength $ordered] flops, over $count chains of at most $scan_chain_limit"
  }
  for {set chain $first} {$chain <= $last} {incr chain} {
    set start [expr {($chain - $first) * $length}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    if {[llength $members] == 0} {
      error "scan: chain $chain of $domain would be empty"
    }

    # A chain never ends on a synchronizer's first stage
    set end [expr {[llength $members] - 1}]
    while {$end >= 0 && [synchronizer_first_stage [lindex $members $end] $flop_domain]} {
      incr end -1
    }
    if {$end < 0} {
      error "scan: chain $chain holds only synchronizer first stages"
    }
    set tail [lindex $members $end]
    set members [lreplace $members $end $end]
    lappend members $tail

    lappend chains $chain $members
  }
}

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

# Net on a flop's Q, made where Q drives nothing yet
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

foreach {chain members} $chains {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: ports scan_in\[$chain\] and scan_out\[$chain\] are missing"
  }

  # Scan input to the first flop
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }

  # Last flop to the scan output, in place of the constant
  set old_net [$scan_out getNet]
  $scan_out disconnect
  remove_dead_driver $old_net
  $scan_out connect $net

  puts "scan: chain $chain, [dict get $flop_domain [lindex $members 0]], [llength $members] flops"
}

# Every endpoint constrained once the chains are in
require_constrained_endpoints $layout_dir/stitched_unconstrained.rpt

source $::env(FLOW_DIR)/supply_check.tcl
save_stage stitched
