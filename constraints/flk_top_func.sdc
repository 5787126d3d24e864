# ============================================================================
# flk_top_func.sdc : Bansko-FLK top, functional mode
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

# aclk is the hub PLL's core clock divided by 2 outside the block and enters
# edge aligned on its own port, so it is generated from core_clk on that
# port and its paths to core_clk are timed.
create_clock           -name core_clk  -period $core_period [get_ports core_clk]
create_generated_clock -name aclk      -source [get_ports core_clk] -divide_by 2 [get_ports aclk]
create_clock           -name rx_ls_clk -period 14.814 [get_ports rx_ls_clk]
create_clock           -name tx_ls_clk -period 14.814 [get_ports tx_ls_clk]

set_clock_uncertainty -setup $core_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup $aclk_uncertainty [get_clocks aclk]
set_clock_uncertainty -setup 0.445 [get_clocks {rx_ls_clk tx_ls_clk}]
set_clock_uncertainty -hold  0.050 [get_clocks {core_clk aclk rx_ls_clk tx_ls_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan is off in functional use: every clock mux passes its own domain's
# clock, the reset synchronizers are in the path and flops capture D.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
# core_clk ports
# ----------------------------------------------------------------------------

set core      [at_mean_arrival core_clk]

set_output_delay {*}$core -max 3.5 [get_ports pix*]
set_output_delay {*}$core -min 0.0 [get_ports pix*]

# ----------------------------------------------------------------------------
# aclk ports
# ----------------------------------------------------------------------------

set axi       [at_mean_arrival aclk]
set axi_in    [get_ports s_axi_* -filter "direction == input"]
set axi_out   [get_ports s_axi_* -filter "direction == output"]

set_input_delay  {*}$axi  -max 6.9 $axi_in
set_input_delay  {*}$axi  -min 0.0 $axi_in
set_output_delay {*}$axi  -max 6.9 $axi_out
set_output_delay {*}$axi  -min 0.0 $axi_out

# ----------------------------------------------------------------------------
# rx_ls_clk ports
# ----------------------------------------------------------------------------

set rx        [at_mean_arrival rx_ls_clk]

set_input_delay  {*}$rx   -max 6.7 [get_ports rx_symbols*]
set_input_delay  {*}$rx   -min 0.0 [get_ports rx_symbols*]

# ----------------------------------------------------------------------------
# tx_ls_clk ports
# ----------------------------------------------------------------------------

set tx        [at_mean_arrival tx_ls_clk]

set_output_delay {*}$tx   -max 5.9 [get_ports dptx*]
set_output_delay {*}$tx   -min 0.0 [get_ports dptx*]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# The resets are asserted asynchronously and released through a reset
# synchronizer in their own domain (tx_rst_n in each partition), and
# master_vsync enters a two-flop synchronizer. Their delay is bounded to
# one core_clk period and their hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n aresetn rx_rst_n tx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n aresetn rx_rst_n tx_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports master_vsync]
set_false_path -hold -from [get_ports master_vsync]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains carry nothing in this mode, but their end registers are
# functional ones. Each chain's ports are timed on its own clock with the
# budget of that domain's other ports, so that the ends keep their checks.
set scan_core [get_ports {scan_in[0] scan_in[3] scan_in[5] scan_in[7] scan_in[9]}]
set scan_axi  [get_ports {scan_in[1]}]
set scan_rx   [get_ports {scan_in[2]}]
set scan_tx   [get_ports {scan_in[4] scan_in[6] scan_in[8] scan_in[10]}]
set out_core  [get_ports {scan_out[0] scan_out[3] scan_out[5] scan_out[7] scan_out[9]}]
set out_axi   [get_ports {scan_out[1]}]
set out_rx    [get_ports {scan_out[2]}]
set out_tx    [get_ports {scan_out[4] scan_out[6] scan_out[8] scan_out[10]}]

set_input_delay  {*}$core -max 3.5 $scan_core
set_input_delay  {*}$core -min 0.0 $scan_core
set_input_delay  {*}$axi  -max 6.9 $scan_axi
set_input_delay  {*}$axi  -min 0.0 $scan_axi
set_input_delay  {*}$rx   -max 6.7 $scan_rx
set_input_delay  {*}$rx   -min 0.0 $scan_rx
set_input_delay  {*}$tx   -max 5.9 $scan_tx
set_input_delay  {*}$tx   -min 0.0 $scan_tx
set_output_delay {*}$core -max 3.5 $out_core
set_output_delay {*}$core -min 0.0 $out_core
set_output_delay {*}$axi  -max 6.9 $out_axi
set_output_delay {*}$axi  -min 0.0 $out_axi
set_output_delay {*}$rx   -max 6.7 $out_rx
set_output_delay {*}$rx   -min 0.0 $out_rx
set_output_delay {*}$tx   -max 5.9 $out_tx
set_output_delay {*}$tx   -min 0.0 $out_tx

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] flk_top_crossings.sdc]
