# ===========================================================================
# flat_design.tcl  Whole die from both routed netlists at one corner
# ===========================================================================

# The kit's tables alone: with no corner named, the kit script reads no
# Liberty, so the session reads one corner below and no branch view
set layout_corners {}
source $::env(FLOW_DIR)/kit.tcl
set corner $::env(TIMING_CORNER)
if {![dict exists $stdcell_corner_files $corner]} {
  error "flat design: no corner $corner"
}

# Physical views, without the branch abstract
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $memory_masters {
  read_lef $sram_dir/lef/$master.lef
}

# Cells and memories of the corner
read_liberty $platform_dir/lib/[dict get $stdcell_corner_files $corner]
foreach master $memory_masters {
  read_liberty $sram_dir/lib/${master}_[dict get $memory_corner_suffixes $corner].lib
}

# ---------------------------------------------------------------------------
# Netlists and parasitics
# ---------------------------------------------------------------------------

# The branch module of the routed branch stands under each branch instance
# of the routed top
read_verilog $::env(BRANCH_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier fde_top

# Linking gives each instance its own copy of the module, named after the
# instance, so the branches are found as the top's hierarchical cells
set branch_instances {}
foreach cell [get_cells -filter "is_hierarchical == 1"] {
  lappend branch_instances [get_full_name $cell]
}
set branch_instances [lsort $branch_instances]
if {$branch_instances ne {u_branch0 u_branch1 u_branch2 u_branch3}} {
  error "flat design: expected the branches u_branch0 to u_branch3, found {$branch_instances}"
}

# Each level's extraction at the session's corner
read_spef $::env(TOP_SPEF)
foreach instance $branch_instances {
  read_spef -path $instance $::env(BRANCH_SPEF)
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The top's SDC of the mode, read behind the built tree and after the
# parasitics, so that its port budgets follow the extracted clock arrival
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]

# The branch's own exceptions, applied inside one instance: the SDC's cell,
# pin and net patterns get the instance's path, and a port query stops the
# session, since ports belong to the level that reads the file
proc read_in_instance {sdc_file instance} {
  set queries {get_cells get_pins get_nets}
  foreach query $queries {
    rename ::$query ::instance_raw_$query
    proc ::$query {args} [string map [list QUERY $query INSTANCE $instance] {
      set words {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
          -quiet - -regexp - -nocase - -hierarchical - -hier { lappend words $word }
          -filter - -of_objects { lappend words $word [lindex $args [incr i]] }
          default { lappend words [lmap pattern $word { string cat INSTANCE / $pattern }] }
        }
      }
      uplevel 1 [list ::instance_raw_QUERY {*}$words]
    }]
  }
  rename ::get_ports ::instance_raw_get_ports
  proc ::get_ports {args} "error {flat design: $sdc_file names a port of the branch}"

  set status [catch {read_constraints $sdc_file} message]
  foreach query [concat $queries get_ports] {
    rename ::$query {}
    rename ::instance_raw_$query ::$query
  }
  if {$status} {
    error "flat design: $sdc_file in $instance: $message"
  }
}

set branch_exceptions $::env(BRANCH_EXCEPTIONS)
foreach instance $branch_instances {
  read_in_instance $branch_exceptions $instance
}

# ---------------------------------------------------------------------------
# Parasitics on every loaded net
# ---------------------------------------------------------------------------

# Drivers without parasitics are allowed only where they drive nothing,
# such as the memories' unused read ports
proc loaded_unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "flat design: the annotation report could not be read"
  }
  set loaded {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] == 0} {
      error "flat design: unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded $name
    }
  }
  return [list $count $loaded]
}

lassign [loaded_unannotated_drivers] unannotated_count unannotated_loaded
if {[llength $unannotated_loaded] > 0} {
  error "flat design: [llength $unannotated_loaded] loaded drivers have no parasitics:\
    [lrange $unannotated_loaded 0 4]"
}
puts "flat design: corner $corner, [llength $branch_instances] branches,\
  $unannotated_count unannotated drivers, none of them loaded"
