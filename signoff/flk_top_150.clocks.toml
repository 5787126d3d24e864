# ============================================================================
# flk_top_150.clocks.toml : top modes at 150 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/flk_top_150_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/flk_top_150_shift.sdc"]
