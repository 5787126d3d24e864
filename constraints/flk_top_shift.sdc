# ============================================================================
# flk_top_shift.sdc : Bansko-FLK top, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

# 130 MHz, unless a speed grade's constraints have set the period and the
# setup uncertainties before reading this file
if {![info exists core_period]} {
  set core_period      7.692
  set core_uncertainty 0.231
  set aclk_uncertainty 0.462
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Each domain's mux passes scan_clk in shift, and each mux output gets a
# clock of its own. The rx and tx trees are not balanced to the core tree,
# so their crossings stay bounded as in func, while aclk stays timed
# against the core clock. These clocks stand only here, because two clocks
# on one mux output stop the tree builder.
create_clock           -name scan_clk      -period 50.0 [get_ports scan_clk]
create_generated_clock -name scan_clk_core -source [get_ports scan_clk] -divide_by 1 [get_pins u_cmux_core.u_cell/X]
create_generated_clock -name scan_clk_aclk -source [get_ports scan_clk] -divide_by 1 [get_pins u_cmux_aclk.u_cell/X]
create_generated_clock -name scan_clk_rx   -source [get_ports scan_clk] -divide_by 1 [get_pins u_cmux_rx.u_cell/X]
create_generated_clock -name scan_clk_tx   -source [get_ports scan_clk] -divide_by 1 [get_pins u_cmux_tx.u_cell/X]

set scan_clocks [get_clocks scan_clk*]

set_clock_uncertainty -setup 1.5   $scan_clocks
set_clock_uncertainty -hold  0.050 $scan_clocks

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: every mux selects scan_clk, every scan flop takes SCD and the reset
# synchronizers pass their ports straight through.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation, drivers and loads
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# The functional budgets are kept on each domain's scan clock, since the
# same wires carry these ports at a far longer period.
set core      [at_mean_arrival scan_clk_core]
set axi       [at_mean_arrival scan_clk_aclk]
set rx        [at_mean_arrival scan_clk_rx]
set tx        [at_mean_arrival scan_clk_tx]
set axi_in    [get_ports s_axi_* -filter "direction == input"]
set axi_out   [get_ports s_axi_* -filter "direction == output"]

set_output_delay {*}$core -max  3.5 [get_ports pix*]
set_output_delay {*}$core -min  0.0 [get_ports pix*]
set_input_delay  {*}$axi  -max  6.9 $axi_in
set_input_delay  {*}$axi  -min  0.0 $axi_in
set_output_delay {*}$axi  -max  6.9 $axi_out
set_output_delay {*}$axi  -min  0.0 $axi_out
set_input_delay  {*}$rx   -max  6.7 [get_ports rx_symbols*]
set_input_delay  {*}$rx   -min  0.0 [get_ports rx_symbols*]
set_output_delay {*}$tx   -max  5.9 [get_ports dptx*]
set_output_delay {*}$tx   -min  0.0 [get_ports dptx*]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# The tester holds every reset port inactive through shift, as the
# integration notes ask, so the resets are constants here. Their recovery
# and removal are checked in func, where they are asynchronous inputs.
set_case_analysis 1 [get_ports {core_rst_n aresetn rx_rst_n tx_rst_n}]

# master_vsync still enters its two-flop synchronizer, bounded as in func.
set_max_delay $core_period -ignore_clock_latency -from [get_ports master_vsync]
set_false_path -hold -from [get_ports master_vsync]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The tester and the pad ring take 20 ns of the 50 ns shift cycle on each
# side, which leaves over 28 ns after uncertainty for the wire between a
# south pin and its chain end anywhere on the die.
set scan_core [get_ports {scan_in[0] scan_in[3] scan_in[5] scan_in[7] scan_in[9]}]
set scan_axi  [get_ports {scan_in[1]}]
set scan_rx   [get_ports {scan_in[2]}]
set scan_tx   [get_ports {scan_in[4] scan_in[6] scan_in[8] scan_in[10]}]
set out_core  [get_ports {scan_out[0] scan_out[3] scan_out[5] scan_out[7] scan_out[9]}]
set out_axi   [get_ports {scan_out[1]}]
set out_rx    [get_ports {scan_out[2]}]
set out_tx    [get_ports {scan_out[4] scan_out[6] scan_out[8] scan_out[10]}]

set_input_delay  {*}$core -max 20.0 $scan_core
set_input_delay  {*}$core -min  0.0 $scan_core
set_input_delay  {*}$axi  -max 20.0 $scan_axi
set_input_delay  {*}$axi  -min  0.0 $scan_axi
set_input_delay  {*}$rx   -max 20.0 $scan_rx
set_input_delay  {*}$rx   -min  0.0 $scan_rx
set_input_delay  {*}$tx   -max 20.0 $scan_tx
set_input_delay  {*}$tx   -min  0.0 $scan_tx
set_output_delay {*}$core -max 20.0 $out_core
set_output_delay {*}$core -min  0.0 $out_core
set_output_delay {*}$axi  -max 20.0 $out_axi
set_output_delay {*}$axi  -min  0.0 $out_axi
set_output_delay {*}$rx   -max 20.0 $out_rx
set_output_delay {*}$rx   -min  0.0 $out_rx
set_output_delay {*}$tx   -max 20.0 $out_tx
set_output_delay {*}$tx   -min  0.0 $out_tx

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] flk_top_crossings.sdc]
