# ===========================================================================
# scan_chains.tcl  Chain plan and netlist helpers of the scan stages
# ===========================================================================

# Chains by port index and clock domain, at most 600 flops each
set scan_chain_plan [dict get {
  fde_branch {0 4 clk_core   5 5 clk_radio}
  fde_top    {24 35 clk_core  36 36 clk_radio  37 37 clk_reg}
} $level]
set scan_chain_limit 600

# Scan flops of the library
set scan_flop_masters [dict create sg13g2_sdfbbp_1 1]
foreach {flop scan_flop} $scan_masters {
  dict set scan_flop_masters $scan_flop 1
}

# Instance that drives an input pin, through buffers, inverters and delay
# cells; empty for a port or an undriven net
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# A synchronizer's first stage takes its data from a flop of another clock,
# through any logic, or from a constant where it synchronizes a reset. The
# data cone is searched back to flops, ports and memories.
proc synchronizer_first_stage {inst flop_domain} {
  set domain  [dict get $flop_domain $inst]
  set pending [list [[$inst findITerm D] getNet]]
  set seen    [dict create]
  set leaves  {}
  while {[llength $pending] > 0 && [dict size $seen] < 5000} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[llength [$net getBTerms]] > 0} {
      lappend leaves port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[dict exists $flop_domain $driver]} {
        if {[dict get $flop_domain $driver] ne $domain} {
          return 1
        }
        lappend leaves flop
      } elseif {[string match sg13g2_tie* [$master getName]]} {
        lappend leaves constant
      } elseif {[$master isBlock]} {
        lappend leaves memory
      } else {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return [expr {[lsort -unique $leaves] eq "constant"}]
}

# Drivers left without loads, such as the ties that held scan_out low or
# a clock gate's test enable
proc remove_dead_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      return
    }
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}
