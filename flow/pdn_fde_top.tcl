# ===========================================================================
# pdn_fde_top.tcl  Top grid on TopMetal2, joined to the branches
# ===========================================================================

# Rails and upright TopMetal1 straps in the strip and channels, as dense as
# the branch's for the drop through the via stacks, crossed by level
# TopMetal2 straps that are the top's supply pins. The TopMetal2
# pairs stand 5.2 um apart, and their offset puts one pair in the middle
# of the channels between the branches, whose rails have no other feed.
# TopMetal2 is the kit's top layer, so the chip can join these straps only
# at the block's edges: they run out to the outline.
set branch_height [microns [[[ord::get_db] findMaster fde_branch] getHeight]]
set core_bottom   [microns [[[ord::get_db_block] getCoreArea] yMin]]
set pair_offset   [expr {fmod($branch_height + 37.8 / 2.0 - 2.6 - $core_bottom, 75.6)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.2  -pitch 37.8 -offset 13.6
add_pdn_stripe  -grid core -layer TopMetal2 -width 2.2  -pitch 75.6 -spacing 3.0 -offset $pair_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Memories: level Metal5 straps across the upright Metal4 supply pins
define_pdn_grid -macro -name memories -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe  -grid memories -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# Branches: their TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -macro -name branches -cells {fde_branch} -grid_over_pg_pins
add_pdn_connect -grid branches -layers {TopMetal1 TopMetal2}
