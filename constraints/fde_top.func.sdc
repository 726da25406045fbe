# ===========================================================================
# fde_top.func.sdc  Functional-mode constraints of the top
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set core_period  7.2338
set radio_period 32.552
set reg_period   20.0

create_clock -name clk_core  -period $core_period  [get_ports clk_core]
create_clock -name clk_radio -period $radio_period [get_ports clk_radio]
create_clock -name clk_reg   -period $reg_period   [get_ports clk_reg]

# Setup 3% of the period, hold 50 ps
set_clock_uncertainty -setup 0.2171 [get_clocks clk_core]
set_clock_uncertainty -setup 0.9766 [get_clocks clk_radio]
set_clock_uncertainty -setup 0.6    [get_clocks clk_reg]
set_clock_uncertainty -hold  0.05   [get_clocks {clk_core clk_radio clk_reg}]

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
# Ports: drive and load of the surrounding chip logic
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside  [at_mean_arrival clk_core]
set radio_outside [at_mean_arrival clk_radio]
set reg_outside   [at_mean_arrival clk_reg]

# ---------------------------------------------------------------------------
# clk_radio: sample streams, west edge
# ---------------------------------------------------------------------------

set sample_ports [get_ports {smp0_valid smp0_data* smp1_valid smp1_data* smp2_valid smp2_data*
                             smp3_valid smp3_data*}]

set_input_delay {*}$radio_outside -max 13.0 $sample_ports
set_input_delay {*}$radio_outside -min 0.0  $sample_ports

# ---------------------------------------------------------------------------
# clk_core: pilot spectrum in and combined spectrum out, east edge
# ---------------------------------------------------------------------------

set pilot_inputs  [get_ports {pil_valid pil_data*}]
set pilot_outputs [get_ports pil_ready]

set_input_delay  {*}$core_outside -max 3.3 $pilot_inputs
set_input_delay  {*}$core_outside -min 0.0 $pilot_inputs
set_output_delay {*}$core_outside -max 3.3 $pilot_outputs
set_output_delay {*}$core_outside -min 0.0 $pilot_outputs

set spectrum_inputs  [get_ports out_ready]
set spectrum_outputs [get_ports {out_valid out_data* out_bin*}]

set_input_delay  {*}$core_outside -max 3.6 $spectrum_inputs
set_input_delay  {*}$core_outside -min 0.0 $spectrum_inputs
set_output_delay {*}$core_outside -max 3.6 $spectrum_outputs
set_output_delay {*}$core_outside -min 0.0 $spectrum_outputs

# ---------------------------------------------------------------------------
# clk_reg: register port, south edge
# ---------------------------------------------------------------------------

set register_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$reg_outside -max 9.0 $register_inputs
set_input_delay  {*}$reg_outside -min 0.0 $register_inputs
set_output_delay {*}$reg_outside -max 9.0 $register_outputs
set_output_delay {*}$reg_outside -min 0.0 $register_outputs

# ---------------------------------------------------------------------------
# Scan chains: 6a+c of branch a (c = 0 to 4 core, 5 radio), 24 to 35 core,
# 36 radio, 37 register
# ---------------------------------------------------------------------------

set core_chains  {}
set radio_chains {}
foreach branch {0 1 2 3} {
  foreach chain {0 1 2 3 4} {
    lappend core_chains [expr {6 * $branch + $chain}]
  }
  lappend radio_chains [expr {6 * $branch + 5}]
}
lappend core_chains 24 25 26 27 28 29 30 31 32 33 34 35
lappend radio_chains 36

set core_scan_in   [get_ports [lmap chain $core_chains  {string cat scan_in\[ $chain \]}]]
set core_scan_out  [get_ports [lmap chain $core_chains  {string cat scan_out\[ $chain \]}]]
set radio_scan_in  [get_ports [lmap chain $radio_chains {string cat scan_in\[ $chain \]}]]
set radio_scan_out [get_ports [lmap chain $radio_chains {string cat scan_out\[ $chain \]}]]
set reg_scan_in    [get_ports {scan_in[37]}]
set reg_scan_out   [get_ports {scan_out[37]}]

# Scan data keeps 30% of its chain's period outside
set_input_delay  {*}$core_outside  -max [expr {0.3 * $core_period}]  $core_scan_in
set_input_delay  {*}$core_outside  -min 0.0                          $core_scan_in
set_output_delay {*}$core_outside  -max [expr {0.3 * $core_period}]  $core_scan_out
set_output_delay {*}$core_outside  -min 0.0                          $core_scan_out
set_input_delay  {*}$radio_outside -max [expr {0.3 * $radio_period}] $radio_scan_in
set_input_delay  {*}$radio_outside -min 0.0                          $radio_scan_in
set_output_delay {*}$radio_outside -max [expr {0.3 * $radio_period}] $radio_scan_out
set_output_delay {*}$radio_outside -min 0.0                          $radio_scan_out
set_input_delay  {*}$reg_outside   -max [expr {0.3 * $reg_period}]   $reg_scan_in
set_input_delay  {*}$reg_outside   -min 0.0                          $reg_scan_in
set_output_delay {*}$reg_outside   -max [expr {0.3 * $reg_period}]   $reg_scan_out
set_output_delay {*}$reg_outside   -min 0.0                          $reg_scan_out

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# The raw resets reach the top's reset synchronizers and, across the die,
# those inside the four branches
set reset_ports [get_ports {rst_core_n rst_radio_n rst_reg_n}]

# A reset edge counts from the clock's source, not from the registers' mean
# arrival: a reference pin's latency would enter the reset's delay, which
# the bound below measures from the port without clock latency
set_input_delay -clock clk_core  0.0 [get_ports rst_core_n]
set_input_delay -clock clk_radio 0.0 [get_ports rst_radio_n]
set_input_delay -clock clk_reg   0.0 [get_ports rst_reg_n]

# Reset assertion reaches every synchronizer within one core period
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
# No removal check against clocks that the raw reset does not follow
set_false_path -hold -from $reset_ports

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

source constraints/fde_top.crossings.sdc
