# ===========================================================================
# bad_inputs.tcl  Faulty copies of a routed level for the spare check
# ===========================================================================

set layout_corners {}
source $::env(FLOW_DIR)/kit.tcl
read_db $::env(BAD_SOURCE)

set block [ord::get_db_block]

# A spare, freed from dont_touch, which the database enforces on edits
proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "bad input: no $name in $::env(BAD_SOURCE)"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  return $inst
}

switch -- $::env(BAD_INPUT) {
  removed_spare {
    odb::dbInst_destroy [spare spare_0_nand2]
  }
  connected_output {
    # A logic input taken off its net and driven by the spare, as an
    # unrecorded change would leave it
    set load ""
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          set load $iterm
          break
        }
      }
      if {$load ne ""} {
        break
      }
    }
    if {$load eq ""} {
      error "bad input: no logic input in $::env(BAD_SOURCE)"
    }
    $load disconnect
    set net [odb::dbNet_create $block spare_0_inv_used]
    [[spare spare_0_inv] findITerm Y] connect $net
    $load connect $net
  }
  untied_input {
    [[spare spare_0_xor2] findITerm A] disconnect
  }
  moved_spare {
    set inst [spare spare_0_buf]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [database_units 100.0]}] $y
  }
  default {
    error "bad input: unknown fault $::env(BAD_INPUT)"
  }
}
write_db $::env(BAD_OUTPUT)
