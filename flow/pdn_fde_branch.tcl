# ===========================================================================
# pdn_fde_branch.tcl  Branch grid on Metal5 and TopMetal1
# ===========================================================================

# Rails, and upright TopMetal1 straps that are the block's supply pins; the
# top's TopMetal2 straps cross them. Each rail reaches TopMetal1 through a
# stack of single-cut vias, whose resistance sets the drop: straps every
# 37.8 um per net keep the placed estimate under 1%, where 75.6 um gave 2.6%.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.2  -pitch 37.8 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memories: their supply pins run upright on Metal4, so level Metal5 straps
# cross them, one pair every 10 um, enough to cross the short VDD! pins
# below the array as well as VDDARRAY! and VSS!
define_pdn_grid -macro -name memories -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe  -grid memories -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
