# ===========================================================================
# picture.tcl  Layout picture of a placed or routed level
# ===========================================================================

# Views, then the placed design as DEF
set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $sram_dir/lef/$master.lef
}
if {$::env(LEVEL) eq "fde_top"} {
  read_lef $::env(BRANCH_LEF)
}
read_def $::env(PICTURE_DEF)

# Cells, macros and the grid above the cells; at the top only the cells
# and memories, since its straps cover the whole die, and wider so that
# its cells are drawn
set hidden {Metal1 Metal2 Metal3 Metal4}

# A routed level shows its signal wires under the TopMetal1 straps
if {[info exists ::env(PICTURE_ROUTED)]} {
  set hidden {Metal1 TopMetal1}
}
set width  640
if {$::env(LEVEL) eq "fde_top"} {
  lappend hidden TopMetal1 TopMetal2
  set width 1200
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $width {*}$options \
  -display_option {Blockages/Placement false} \
  -display_option {Misc/Instances/Blockages false} \
  $::env(PICTURE)
