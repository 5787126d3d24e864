# ============================================================================
# flk_top_crossings.sdc : Bansko-FLK top clock-domain crossings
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

# Every crossing between rx_ls_clk and core_clk is bounded to one core_clk
# period, the shorter of the two, and its hold is not checked. The lines
# name the launching and capturing cells, never clocks, so they serve the
# shift mode as they stand, where the domains run on separate scan clocks.

# ----------------------------------------------------------------------------
# Crossing FIFO
# ----------------------------------------------------------------------------

set wr_gray      [get_cells {u_xfifo.wr_gray_q*}]
set rd_gray      [get_cells {u_xfifo.rd_gray_q*}]
set wr_gray_sync [get_cells {u_xfifo.u_sync_wr_gray.sync_q*}]
set rd_gray_sync [get_cells {u_xfifo.u_sync_rd_gray.sync_q*}]
set tag_entries  [get_cells {u_xfifo.gen_tag*.entry_q*}]
set tag_capture  [get_cells {u_xfifo.tag_stage_q*}]

# The Gray pointers enter the other side's two-flop synchronizers. A bound
# of one core_clk period keeps the bits of one code within a cycle.
set_max_delay $core_period -ignore_clock_latency -from $wr_gray -to $wr_gray_sync
set_false_path -hold -from $wr_gray -to $wr_gray_sync
set_max_delay $core_period -ignore_clock_latency -from $rd_gray -to $rd_gray_sync
set_false_path -hold -from $rd_gray -to $rd_gray_sync

# A tag entry is read on core_clk only after its write pointer has crossed,
# so it is held still while it is selected. The bound keeps its settling
# inside the pointer's two synchronizer cycles.
set_max_delay $core_period -ignore_clock_latency -from $tag_entries -to $tag_capture
set_false_path -hold -from $tag_entries -to $tag_capture

# ----------------------------------------------------------------------------
# VC payload table
# ----------------------------------------------------------------------------

set core_copies  [get_cells {u_regs.pending_q* u_regs.active_q*}]
set staged_copy  [get_cells {u_framer.stage_q*}]
set regs         [get_cells {u_regs.*}]
set framer_syncs [get_cells {u_framer.u_sync_*}]

# ARM, LOAD and the core's ready level enter rx_ls_clk through two-flop
# synchronizers in the framer, whose other cells see no core signal.
set_max_delay $core_period -ignore_clock_latency -from $regs -to $framer_syncs
set_false_path -hold -from $regs -to $framer_syncs

# The framer stages the pending or active copy on a synchronized request
# or core ready level, and loads its live copy from the staged copy only
# while that level, sampled after the staging edge, is still high. A core
# reset clears the copies together with the requests and the ready level,
# so a staged copy that the clear reached is never loaded. The copies'
# paths are bounded like the requests, well inside the rx_ls_clk cycle
# between the staging edge and that sample.
set_max_delay $core_period -ignore_clock_latency -from $core_copies -to $staged_copy
set_false_path -hold -from $core_copies -to $staged_copy

# ----------------------------------------------------------------------------
# Framer status and events
# ----------------------------------------------------------------------------

set link_side    [get_cells {u_framer.* u_xfifo.wr_overflow_toggle*}]
set regs_syncs   [get_cells {u_regs.u_sync_*}]

# The take acknowledgements and the MTP lock are levels, and the overflow
# events are toggles, each into a two-flop synchronizer on core_clk. No
# other rx_ls_clk cell reaches the register file's synchronizers.
set_max_delay $core_period -ignore_clock_latency -from $link_side -to $regs_syncs
set_false_path -hold -from $link_side -to $regs_syncs
