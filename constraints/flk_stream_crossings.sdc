# ============================================================================
# flk_stream_crossings.sdc : stream partition clock-domain crossings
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
# core_clk to tx_ls_clk
# ----------------------------------------------------------------------------

set gray_count  [get_cells {u_output_stage.count_gray_q* u_output_stage.phase_gray_q*}]
set count_valid [get_cells {u_output_stage.count_valid_q*}]
set tx_syncs    [get_cells {u_output_stage.u_sync_count.sync_q* u_output_stage.u_sync_phase.sync_q*}]
set tx_valid    [get_cells {u_output_stage.u_sync_valid.sync_q*}]

# The Gray-coded pixel count and phase counters enter tx_ls_clk through
# two-flop synchronizers. Their paths are bounded to one core_clk period, so
# that the bits of one code settle within a core cycle of each other, and
# their hold is not checked. The lines name cells, so they serve the shift
# mode as they stand.
set_max_delay $core_period -ignore_clock_latency -from $gray_count -to $tx_syncs
set_false_path -hold -from $gray_count -to $tx_syncs

# The count-valid level follows the same synchronizer scheme.
set_max_delay $core_period -ignore_clock_latency -from $count_valid -to $tx_valid
set_false_path -hold -from $count_valid -to $tx_valid
