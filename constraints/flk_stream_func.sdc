# ============================================================================
# flk_stream_func.sdc : stream partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

# 130 MHz, unless a speed grade's constraints have set the period, its
# setup uncertainty and the top's share of it before reading this file
if {![info exists core_period]} {
  set core_period      7.692
  set core_uncertainty 0.231
  set core_budget      4.6
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk  -period $core_period [get_ports core_clk]
create_clock -name tx_ls_clk -period 14.814 [get_ports tx_ls_clk]

set_clock_uncertainty -setup $core_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup 0.445 [get_clocks tx_ls_clk]
set_clock_uncertainty -hold  0.050 [get_clocks {core_clk tx_ls_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan is off in functional use: flops capture D, and the core reset comes
# from rst_boundary_q rather than straight from the port.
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
set core_in   [get_ports {in_* ref_* cfg_* core_rst_n}]

set_input_delay  {*}$core -max $core_budget $core_in
set_input_delay  {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max $core_budget [get_ports sts_*]
set_output_delay {*}$core -min 0.0 [get_ports sts_*]
set_output_delay {*}$core -max 4.5 [get_ports pix_*]
set_output_delay {*}$core -min 0.0 [get_ports pix_*]

# ----------------------------------------------------------------------------
# tx_ls_clk ports
# ----------------------------------------------------------------------------

set tx        [at_mean_arrival tx_ls_clk]

set_output_delay {*}$tx   -max 6.9 [get_ports dptx_*]
set_output_delay {*}$tx   -min 0.0 [get_ports dptx_*]

# tx_rst_n is the raw downstream reset, asserted asynchronously and released
# through the synchronizer in the output stage, so its delay is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports tx_rst_n]
set_false_path -hold -from [get_ports tx_rst_n]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains carry nothing in this mode, but their end registers are
# functional ones. Each chain's ports are timed on its own clock with the
# budget of that domain's other ports, so that the ends keep their checks.
set_input_delay  {*}$core -max $core_budget [get_ports {scan_in[0]}]
set_input_delay  {*}$core -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$core -max $core_budget [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0]}]
set_input_delay  {*}$tx   -max 6.9 [get_ports {scan_in[1]}]
set_input_delay  {*}$tx   -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$tx   -max 6.9 [get_ports {scan_out[1]}]
set_output_delay {*}$tx   -min 0.0 [get_ports {scan_out[1]}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] flk_stream_crossings.sdc]
