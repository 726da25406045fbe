# ===========================================================================
# fde_top.shift.sdc  Scan-shift constraints of the top
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# Every domain shifts at 25 MHz
set shift_period 40.0

create_clock -name clk_core  -period $shift_period [get_ports clk_core]
create_clock -name clk_radio -period $shift_period [get_ports clk_radio]
create_clock -name clk_reg   -period $shift_period [get_ports clk_reg]

# Setup 3% of the period, hold 50 ps
set_clock_uncertainty -setup 1.2  [get_clocks {clk_core clk_radio clk_reg}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_radio clk_reg}]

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
# Ports: drive and load of the surrounding chip logic
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside  [at_mean_arrival clk_core]
set radio_outside [at_mean_arrival clk_radio]
set reg_outside   [at_mean_arrival clk_reg]

# ---------------------------------------------------------------------------
# Ports by domain
# ---------------------------------------------------------------------------

# Scan chains: 6a+c of branch a (c = 0 to 4 core, 5 radio), 24 to 35
# core, 36 radio, 37 register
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

set core_scan_in   [lmap chain $core_chains  {string cat scan_in\[ $chain \]}]
set core_scan_out  [lmap chain $core_chains  {string cat scan_out\[ $chain \]}]
set radio_scan_in  [lmap chain $radio_chains {string cat scan_in\[ $chain \]}]
set radio_scan_out [lmap chain $radio_chains {string cat scan_out\[ $chain \]}]

# Only the chains move while scan shifts, and the other ports are held.
# Every port keeps 30% of the shift period outside.
set port_delay [expr {0.3 * $shift_period}]

set core_inputs   [get_ports [concat {pil_valid pil_data* out_ready} $core_scan_in]]
set core_outputs  [get_ports [concat {pil_ready out_valid out_data* out_bin*} $core_scan_out]]
set radio_inputs  [get_ports [concat {smp0_valid smp0_data* smp1_valid smp1_data* smp2_valid smp2_data*
                                      smp3_valid smp3_data*} $radio_scan_in]]
set radio_outputs [get_ports $radio_scan_out]
set reg_inputs    [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[37]}]
set reg_outputs   [get_ports {reg_ack reg_rdata* scan_out[37]}]

set_input_delay  {*}$core_outside  -max $port_delay $core_inputs
set_input_delay  {*}$core_outside  -min 0.0         $core_inputs
set_output_delay {*}$core_outside  -max $port_delay $core_outputs
set_output_delay {*}$core_outside  -min 0.0         $core_outputs
set_input_delay  {*}$radio_outside -max $port_delay $radio_inputs
set_input_delay  {*}$radio_outside -min 0.0         $radio_inputs
set_output_delay {*}$radio_outside -max $port_delay $radio_outputs
set_output_delay {*}$radio_outside -min 0.0         $radio_outputs
set_input_delay  {*}$reg_outside   -max $port_delay $reg_inputs
set_input_delay  {*}$reg_outside   -min 0.0         $reg_inputs
set_output_delay {*}$reg_outside   -max $port_delay $reg_outputs
set_output_delay {*}$reg_outside   -min 0.0         $reg_outputs

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# In scan mode each reset port reaches every flop of its domains through
# the synchronizers' bypass. The tester holds it while the chains shift.
set reset_ports [get_ports {rst_core_n rst_radio_n rst_reg_n}]

# A reset edge counts from the clock's source, not from the registers' mean
# arrival: a reference pin's latency would enter the reset's delay, which
# the bound below measures from the port without clock latency
set_input_delay -clock clk_core  0.0 [get_ports rst_core_n]
set_input_delay -clock clk_radio 0.0 [get_ports rst_radio_n]
set_input_delay -clock clk_reg   0.0 [get_ports rst_reg_n]

# Reset assertion reaches every flop within half the shift period
set_max_delay -ignore_clock_latency [expr {0.5 * $shift_period}] -from $reset_ports
# No removal check against clocks that the raw reset does not follow
set_false_path -hold -from $reset_ports

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

source constraints/fde_top.crossings.sdc
