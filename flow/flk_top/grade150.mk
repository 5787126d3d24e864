# ============================================================================
# grade150.mk : flk_top settings of the 150 MHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# A Metal4 pair in the channel between the FIFO slice columns, whose VSS
# rails no TopMetal1 strap reaches (run grade_150_trials)
PDN_FIFO_CHANNEL_PAIR := 1

# ----------------------------------------------------------------------------
# Routed ECO
# ----------------------------------------------------------------------------
# At 150 MHz the register file's aclk to core_clk paths put 433 endpoints
# under release 2.0's margin of 0.11 ns, and its 843 buffers took the top
# over 2% of its cell area. 0.08 ns still covers the 44 ps by which flat
# timing reads the partitions' reset pins under the sign-off's views.
ECO_HOLD_MARGIN    := 0.08
