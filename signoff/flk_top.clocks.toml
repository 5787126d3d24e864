# ============================================================================
# flk_top.clocks.toml : top modes at 130 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/flk_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/flk_top_shift.sdc"]
