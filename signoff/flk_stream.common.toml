# ============================================================================
# flk_stream.common.toml : partition sign-off settings of every release
# ============================================================================

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The partition is tested inside the top, whose crossing FIFO holds these
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The core_clk ports' budgets depend on the period and stand in the clocks
# file of each grade. The Mvid ports add 1.0 ns of top wiring to the top's
# own 5.9 ns. Shift keeps the same budgets. In func the scan ports take the
# budget of their domain's other ports.

[[timing.port]]
name      = "dptx_*"
output_ns = [0.0, 6.9]

[[timing.port]]
name      = "scan_in[1]"
modes     = ["func"]
input_ns  = [0.0, 6.9]

[[timing.port]]
name      = "scan_out[1]"
modes     = ["func"]
output_ns = [0.0, 6.9]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 21.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 21.0]

[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_4"
load_ff   = 20

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and scan_en holds them in capture"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["tx_rst_n"]
modes  = ["func"]
reason = "raw downstream reset, asserted asynchronously and released by the output stage's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_output_stage.count_gray_q", "u_output_stage.phase_gray_q"]
reason = "Gray-coded pixel count and phase counters into tx_ls_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_output_stage.count_valid_q"]
reason = "count-valid level, which shows a core reset in the tx_ls_clk domain"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "flk_regenerator"
text   = ["if (lock_count_q != 2'(LOCK_FRAMES)) begin"]
reason = "the count reaches LOCK_FRAMES only together with locked, and a locked frame within the lock tolerance is also within the hold bound, so it takes the branch before this one"

[[coverage.exclude]]
module = "flk_reset_sync"
text   = ["scan_mode ? rst_n"]
reason = "scan_mode is held low in every functional run, and the scan shift simulation drives the bypass"

[[coverage.exclude]]
module = "flk_stream"
text   = ["scan_mode ? core_rst_n"]
reason = "scan_mode is held low in every functional run, and the scan shift simulation drives the bypass"
