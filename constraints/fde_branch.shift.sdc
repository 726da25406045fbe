# ===========================================================================
# fde_branch.shift.sdc  Scan-shift constraints of the branch
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# Every domain shifts at 25 MHz
set shift_period 40.0

create_clock -name clk_core  -period $shift_period [get_ports clk_core]
create_clock -name clk_radio -period $shift_period [get_ports clk_radio]

# Setup 3% of the period, hold 50 ps
set_clock_uncertainty -setup 1.2  [get_clocks {clk_core clk_radio}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_radio}]

# Clock-path transition limit, far below Liberty's data-pin limit
set_max_transition 0.25 -clock_path [all_clocks]

# Scan enable on: flops take scan data, every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Scan mode on: the reset ports drive every domain's reset directly
set_case_analysis 1 [get_ports scan_mode]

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
# Ports by domain
# ---------------------------------------------------------------------------

# Only the chains move while scan shifts, and the other ports are held.
# Each group keeps the share of the period outside that it has in the
# functional mode: 60% on the core buses, half on the samples, 30% on the
# scan data.
set core_inputs  [get_ports {cfg_out_exp* cfg_mu* cfg_w_exp* adv_in blk_start blk_zero_old blk_half
                             est_req est_bin* pil_word* wgt_word* mbist_start mbist_check}]
set core_outputs [get_ports {res_word* prod_word* prod_valid est_word* blk_count* radio_idle
                             init_done blk_exp* sat_pulse mbist_busy mbist_fail*}]
set radio_inputs [get_ports {smp_valid smp_data* cap_en}]

set_input_delay  {*}$core_outside  -max [expr {0.6 * $shift_period}] $core_inputs
set_input_delay  {*}$core_outside  -min 0.0                          $core_inputs
set_output_delay {*}$core_outside  -max [expr {0.6 * $shift_period}] $core_outputs
set_output_delay {*}$core_outside  -min 0.0                          $core_outputs
set_input_delay  {*}$radio_outside -max [expr {0.5 * $shift_period}] $radio_inputs
set_input_delay  {*}$radio_outside -min 0.0                          $radio_inputs

# Scan chains: 0 to 4 on clk_core, 5 on clk_radio
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set radio_scan_in  [get_ports {scan_in[5]}]
set radio_scan_out [get_ports {scan_out[5]}]
set scan_delay     [expr {0.3 * $shift_period}]

set_input_delay  {*}$core_outside  -max $scan_delay $core_scan_in
set_input_delay  {*}$core_outside  -min 0.0         $core_scan_in
set_output_delay {*}$core_outside  -max $scan_delay $core_scan_out
set_output_delay {*}$core_outside  -min 0.0         $core_scan_out
set_input_delay  {*}$radio_outside -max $scan_delay $radio_scan_in
set_input_delay  {*}$radio_outside -min 0.0         $radio_scan_in
set_output_delay {*}$radio_outside -max $scan_delay $radio_scan_out
set_output_delay {*}$radio_outside -min 0.0         $radio_scan_out

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# In scan mode each reset port reaches every flop of its domains through
# the synchronizer's bypass. The tester holds it while the chains shift.
set reset_ports [get_ports {rst_core_n rst_radio_n}]

set_input_delay {*}$core_outside  0.0 [get_ports rst_core_n]
set_input_delay {*}$radio_outside 0.0 [get_ports rst_radio_n]

# Reset assertion reaches every flop within half the shift period
set_max_delay -ignore_clock_latency [expr {0.5 * $shift_period}] -from $reset_ports
# No removal check against clocks that the raw reset does not follow
set_false_path -hold -from $reset_ports

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

source constraints/fde_branch.crossings.sdc
