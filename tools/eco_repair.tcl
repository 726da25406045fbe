# ===========================================================================
# eco_repair.tcl  Routed-design repair command of the eco stage
# ===========================================================================

# The router's own repair on extracted parasitics: it repairs setup and
# hold, routes what it changed, extracts again and takes back a round that
# makes timing worse
repair_routed_timing \
  -setup_margin $eco_setup_margin \
  -hold_margin  $eco_hold_margin \
  -extract_args [list -ext_model_file $platform_dir/IHP_rcx_patterns.rules]
