# ===========================================================================
# patch_route.tcl  Routing and repair commands of the patch stage
# ===========================================================================

# The router's session for small edits of a routed design: opened before
# the edits, it then places the new cells, routes the nets that changed,
# globally and in detail, and extracts them again

proc patch_route_open {} {
  follow_edits
}

proc patch_route_close {nets} {
  set result [follow_edits -detailed]
  puts "patch: routing of [llength $nets] changed nets: $result"
  return $result
}

# Setup repair of the new cells and nets alone, on the slow corner's
# extraction: every other cell and net is dont_touch for the while, and the
# repair routes what it changes. It makes no hold repair and moves no long
# net to other layers.
proc patch_repair {new_cells new_nets rules margin} {
  set block [ord::get_db_block]
  set kept_cells [dict create]
  set kept_nets  [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells [$inst getName]] < 0} {
      dict set kept_cells [$inst getName] [$inst isDoNotTouch]
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[lsearch -exact $new_nets [$net getName]] < 0} {
      dict set kept_nets [$net getName] [$net isDoNotTouch]
      $net setDoNotTouch 1
    }
  }
  repair_routed_timing -skip_hold -skip_layers -setup_margin $margin \
    -extract_args [list -ext_model_file $rules]
  dict for {name flag} $kept_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch $flag
    }
  }
  dict for {name flag} $kept_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch $flag
    }
  }
}
