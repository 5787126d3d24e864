# ============================================================================
# flk_stream_shift.sdc : stream partition, scan shift mode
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

# The partition has no scan_clk port. In shift its two clock pins carry the
# top's scan_clk through the top's clock muxes, so each gets a scan clock of
# its own, named as the top names them.
create_clock -name scan_clk_core -period 50.0 [get_ports core_clk]
create_clock -name scan_clk_tx   -period 50.0 [get_ports tx_ls_clk]

set_clock_uncertainty -setup 1.5   [get_clocks {scan_clk_core scan_clk_tx}]
set_clock_uncertainty -hold  0.050 [get_clocks {scan_clk_core scan_clk_tx}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: every scan flop takes SCD, and the core reset bypasses
# rst_boundary_q so that shifting never resets the partition.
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
# Core ports
# ----------------------------------------------------------------------------

# The functional budgets are kept, since the same wires carry these ports
# at a far longer period.
set core      [at_mean_arrival scan_clk_core]
set core_in   [get_ports {in_* ref_* cfg_* core_rst_n}]

set_input_delay  {*}$core -max $core_budget $core_in
set_input_delay  {*}$core -min  0.0 $core_in
set_output_delay {*}$core -max $core_budget [get_ports sts_*]
set_output_delay {*}$core -min  0.0 [get_ports sts_*]
set_output_delay {*}$core -max  4.5 [get_ports pix_*]
set_output_delay {*}$core -min  0.0 [get_ports pix_*]

# ----------------------------------------------------------------------------
# tx ports
# ----------------------------------------------------------------------------

set tx        [at_mean_arrival scan_clk_tx]

set_output_delay {*}$tx   -max  6.9 [get_ports dptx_*]
set_output_delay {*}$tx   -min  0.0 [get_ports dptx_*]

# The top passes its tx_rst_n port to this pin through the synchronizer's
# bypass in shift, and the tester holds that port inactive through shift,
# so the pin is a constant here. Its recovery and removal are checked in
# func.
set_case_analysis 1 [get_ports tx_rst_n]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The tester and the top take 21 ns of the 50 ns shift cycle on each side,
# which is the top's own 20 ns plus 1.0 ns of wiring from its south pins.
set_input_delay  {*}$core -max 21.0 [get_ports {scan_in[0]}]
set_input_delay  {*}$core -min  0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$core -max 21.0 [get_ports {scan_out[0]}]
set_output_delay {*}$core -min  0.0 [get_ports {scan_out[0]}]
set_input_delay  {*}$tx   -max 21.0 [get_ports {scan_in[1]}]
set_input_delay  {*}$tx   -min  0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$tx   -max 21.0 [get_ports {scan_out[1]}]
set_output_delay {*}$tx   -min  0.0 [get_ports {scan_out[1]}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] flk_stream_crossings.sdc]
