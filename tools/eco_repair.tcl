# ===========================================================================
# eco_repair.tcl  Routed-design repair command of the eco stage
# ===========================================================================

# The router's own repair on extracted parasitics: it repairs setup and
# hold, routes what it changed, extracts again and takes back a round that
# makes timing worse. Hold goes first, because its pass reads the slow
# corner with the fast capacitance, and setup is then repaired on the slow
# corner's own.

# Hold on the fast corner's capacitance
repair_routed_timing \
  -setup_margin $eco_setup_margin \
  -hold_margin  $eco_hold_margin \
  -extract_args [list -ext_model_file [dict get $eco_rules fast]]

# Setup on the slow corner's capacitance
repair_routed_timing -skip_hold \
  -setup_margin $eco_setup_margin \
  -extract_args [list -ext_model_file [dict get $eco_rules slow]]
