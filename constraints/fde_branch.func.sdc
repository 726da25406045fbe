# ===========================================================================
# fde_branch.func.sdc  Functional-mode constraints of the branch
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set core_period  7.2338
set radio_period 32.552

create_clock -name clk_core  -period $core_period  [get_ports clk_core]
create_clock -name clk_radio -period $radio_period [get_ports clk_radio]

# Setup 3% of the period, hold 50 ps
set_clock_uncertainty -setup 0.2171 [get_clocks clk_core]
set_clock_uncertainty -setup 0.9766 [get_clocks clk_radio]
set_clock_uncertainty -hold  0.05   [get_clocks {clk_core clk_radio}]

# Clock-path transition limit, far below Liberty's data-pin limit
set_max_transition 0.25 -clock_path [all_clocks]

# Scan enable off: flops take functional data, clock gates follow enables
set_case_analysis 0 [get_ports scan_en]
# Scan mode off: each reset synchronizer drives its domain's reset
set_case_analysis 0 [get_ports scan_mode]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Ports: drive and load of the top's buffers
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside  [at_mean_arrival clk_core]
set radio_outside [at_mean_arrival clk_radio]

# ---------------------------------------------------------------------------
# clk_core: buses to and from the top strip
# ---------------------------------------------------------------------------

# Both sides register these buses. The branch's port registers sit at its
# inner edge, and the top's registers lie in the strip up to 1.4 mm away
# (the 40 um channel, half of the 860 um strip, and up to 940 um along the
# branch's edge). The top's clock-to-output of 0.5 ns and that wire,
# buffered at about 1 ns/mm at the slow corner, take 1.9 ns. The top gets
# 60% of the period (4.34 ns) to leave room for its own logic, and the
# branch keeps 40% (2.89 ns) from pin to register.
set boundary_delay [expr {0.6 * $core_period}]

set core_inputs  [get_ports {cfg_out_exp* cfg_mu* cfg_w_exp* adv_in blk_start blk_zero_old blk_half
                             est_req est_bin* pil_word* wgt_word* mbist_start mbist_check}]
set core_outputs [get_ports {res_word* prod_word* prod_valid est_word* blk_count* radio_idle
                             init_done blk_exp* sat_pulse mbist_busy mbist_fail*}]

set_input_delay  {*}$core_outside -max $boundary_delay $core_inputs
set_input_delay  {*}$core_outside -min 0.0             $core_inputs
set_output_delay {*}$core_outside -max $boundary_delay $core_outputs
set_output_delay {*}$core_outside -min 0.0             $core_outputs

# ---------------------------------------------------------------------------
# clk_radio: samples and capture enable
# ---------------------------------------------------------------------------

# The samples cross the top from its west edge to the branch's inner edge:
# the top's 13 ns input budget and up to 2 mm of buffered wire in the west
# channel make 15 ns. cap_en comes from a top register on clk_radio, well
# inside that. Both take half the radio period.
set sample_delay [expr {0.5 * $radio_period}]

set radio_inputs [get_ports {smp_valid smp_data* cap_en}]

set_input_delay {*}$radio_outside -max $sample_delay $radio_inputs
set_input_delay {*}$radio_outside -min 0.0           $radio_inputs

# ---------------------------------------------------------------------------
# Scan chains: 0 to 4 on clk_core, 5 on clk_radio
# ---------------------------------------------------------------------------

# Scan data keeps 30% of its chain's period outside
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set radio_scan_in  [get_ports {scan_in[5]}]
set radio_scan_out [get_ports {scan_out[5]}]

set_input_delay  {*}$core_outside  -max [expr {0.3 * $core_period}]  $core_scan_in
set_input_delay  {*}$core_outside  -min 0.0                          $core_scan_in
set_output_delay {*}$core_outside  -max [expr {0.3 * $core_period}]  $core_scan_out
set_output_delay {*}$core_outside  -min 0.0                          $core_scan_out
set_input_delay  {*}$radio_outside -max [expr {0.3 * $radio_period}] $radio_scan_in
set_input_delay  {*}$radio_outside -min 0.0                          $radio_scan_in
set_output_delay {*}$radio_outside -max [expr {0.3 * $radio_period}] $radio_scan_out
set_output_delay {*}$radio_outside -min 0.0                          $radio_scan_out

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# The raw resets reach only the reset synchronizers, which assert at once
set reset_ports [get_ports {rst_core_n rst_radio_n}]

set_input_delay {*}$core_outside  0.0 [get_ports rst_core_n]
set_input_delay {*}$radio_outside 0.0 [get_ports rst_radio_n]

# Reset assertion reaches the synchronizers within half a core period
set_max_delay -ignore_clock_latency [expr {0.5 * $core_period}] -from $reset_ports
# No removal check against clocks that the raw reset does not follow
set_false_path -hold -from $reset_ports

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

source constraints/fde_branch.crossings.sdc
