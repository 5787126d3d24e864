# ============================================================================
# flk_top.common.toml : top sign-off settings of every release
# ============================================================================

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Shift keeps the functional budgets on each domain's scan clock. In func
# the scan ports take the budget of their domain's other ports, at least
# the 3.5 ns of the core_clk pixel ports.

[[timing.port]]
name      = "rx_symbols*"
modes     = ["shift"]
input_ns  = [0.0, 6.7]

[[timing.port]]
name      = "pix*"
modes     = ["shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = "dptx*"
modes     = ["shift"]
output_ns = [0.0, 5.9]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 6.9]
output_ns = [0.0, 6.9]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_4"
load_ff   = 20

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["rx_symbols[53]", "rx_symbols[62]", "rx_symbols[71]", "rx_symbols[80]", "rx_symbols[89]", "rx_symbols[98]",
          "rx_symbols[107]", "rx_symbols[116]", "rx_symbols[125]", "rx_symbols[134]", "rx_symbols[143]"]
reason = "K flags of lanes 1 to 3, which data slots ignore; the framer reads only the one of lane 1, symbol 0, where a header carries ACT"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "addresses are word aligned and their two low bits are ignored"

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
from   = ["core_rst_n", "aresetn", "rx_rst_n"]
modes  = ["func"]
reason = "raw resets, asserted asynchronously and released by a reset synchronizer in their own domain"

[[crossing]]
scheme = "other"
from   = ["tx_rst_n"]
reason = "raw downstream reset, wired to the partitions' pins and synchronized inside each, where the partition's own run checks it"

[[crossing]]
scheme = "synchroniser"
from   = ["master_vsync"]
reason = "asynchronous master frame start from its pin"

[[crossing]]
scheme = "synchroniser"
from   = ["u_xfifo.wr_gray_q", "u_xfifo.rd_gray_q"]
reason = "Gray-coded write and read pointers of the crossing FIFO"

[[crossing]]
scheme = "qualified"
from   = ["u_xfifo.gen_tag*.entry_q"]
reason = "FIFO tag entries, each read on core_clk only after its write pointer has crossed"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.vcpt_arm_req", "u_regs.vcpt_load_req", "u_regs.core_ready"]
reason = "VC payload table ARM and LOAD requests and the core's ready level, held until acknowledged"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.pending_q", "u_regs.active_q"]
reason = "VC payload table copies, staged by the framer on a synchronized request or core ready level and loaded into its live copy only if that level is still high in a sample taken after the staging edge, which a core reset that clears the copies has already cleared"

[[crossing]]
scheme = "synchroniser"
from   = ["u_framer.arm_ack_q", "u_framer.load_ack_q", "u_framer.locked_q"]
reason = "table take acknowledgements and MTP lock, levels into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_framer.queue_overflow_toggle", "u_xfifo.wr_overflow_toggle"]
reason = "framer queue and FIFO overflow events, as toggles into core_clk"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "flk_axi_regs"
text   = ["default: begin"]
reason = "the 3-bit AXI state only takes its six named codes, and the configuration write case is entered only for the five offsets that config_write decodes"

[[coverage.exclude]]
module = "flk_xfifo"
text   = ["if (wr_valid && full) begin"]
reason = "the FIFO is read on every core_clk cycle in which it holds a word and both sides are flushed together, so it never fills at 130 MHz against one word per rx_ls_clk cycle"

[[coverage.exclude]]
module = "flk_ref_timer"
text   = ["if (since_wrap) begin"]
reason = "the period count wraps only after 2^24 core cycles (129 ms) without a frame start, and every run of the bench is shorter than 4 ms"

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
