# ============================================================================
# grade150.mk : flk_top settings of the 150 MHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# A Metal4 pair in the channel between the FIFO slice columns, whose VSS
# rails no TopMetal1 strap reaches (run grade_150_trials)
PDN_FIFO_CHANNEL_PAIR := 1
