# ============================================================================
# grade150.mk : flk_stream settings of the 150 MHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The line-buffer macros are clocked 1.2 ns early, which gives the 512x32
# read 0.2 ns more than release 2.0's schedule (plan, section 16.3). The
# global routes aim 0.1 ns past it, since the tune's last step fell short
# by 0.08 ns and only lag buffers tune the routed offset afterwards.
EARLY_CLOCK_OFFSET := 1.2
CLOCK_TUNE_BIAS    := -0.10

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Setup repair took the buffer off tx_rst_n, whose 2 mm path to the output
# stage's reset synchronizer is bounded to one core period
PORT_BUFFERS_KEPT  := 1
