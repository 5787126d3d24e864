# ============================================================================
# flk_stream.clocks.toml : partition modes and core_clk budgets at 130 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/flk_stream_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/flk_stream_shift.sdc"]

# ----------------------------------------------------------------------------
# core_clk port budgets
# ----------------------------------------------------------------------------

# Every core_clk signal is registered on both sides of the boundary, so the
# top takes 60% of the period. The pixel ports add 1.0 ns of top wiring
# to the top's own 3.5 ns, whatever the period.

[[timing.port]]
name      = "in_*"
input_ns  = [0.0, 4.6]

[[timing.port]]
name      = "ref_*"
input_ns  = [0.0, 4.6]

[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 4.6]

[[timing.port]]
name      = "core_rst_n"
input_ns  = [0.0, 4.6]

[[timing.port]]
name      = "sts_*"
output_ns = [0.0, 4.6]

[[timing.port]]
name      = "pix_*"
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "scan_in[0]"
modes     = ["func"]
input_ns  = [0.0, 4.6]

[[timing.port]]
name      = "scan_out[0]"
modes     = ["func"]
output_ns = [0.0, 4.6]
