# ===========================================================================
# stage_metrics.tcl  Figures of a stage for the run table
# ===========================================================================

proc stage_metrics {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

  # Hardened branches count as room taken from the core, not as macros;
  # filler cells count as free room
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    if {[$master getName] eq "fde_branch"} {
      set core_area [expr {$core_area - $area}]
    } elseif {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set die [$block getDieArea]

  set metrics [open $::layout_dir/$stage.metrics w]
  puts $metrics [format "stage           %s"   $stage]
  puts $metrics [format "cells           %d"   $cells]
  puts $metrics [format "cell_area_um2   %.0f" $cell_area]
  puts $metrics [format "macro_area_um2  %.0f" $macro_area]
  puts $metrics [format "die_um          %.2f x %.2f" [microns [$die dx]] [microns [$die dy]]]
  puts $metrics [format "core_area_um2   %.0f" $core_area]
  puts $metrics [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $metrics [format "setup_wns_ns    %.3f" [expr {min(0.0, [sta::worst_slack -max])}]]
  puts $metrics [format "setup_tns_ns    %.3f" [sta::total_negative_slack -max]]
  puts $metrics [format "hold_wns_ns     %.3f" [expr {min(0.0, [sta::worst_slack -min])}]]
  puts $metrics [format "hold_tns_ns     %.3f" [sta::total_negative_slack -min]]
  puts $metrics [format "setup_worst_ns  %.3f" [sta::worst_slack -max]]
  close $metrics
}
