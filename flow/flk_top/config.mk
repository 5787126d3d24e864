# ============================================================================
# config.mk : flk_top implementation settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
TOP            := flk_top
SYNTH_BLACKBOX        := flk_stream
MACRO_CELLS           := RM_IHPSG13_2P_256x32_c2_bm_bist
BLOCKS                := flk_stream

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Die and core from the outline of both levels. The core reaches to 0.56 um
# of the east edge, so that the port buffers find rows beside the partitions.
DIE_AREA       := $(shell FLK_OUTLINE=$(OUTLINE) python3 scripts/outline.py flk_top die)
CORE_AREA      := $(shell FLK_OUTLINE=$(OUTLINE) python3 scripts/outline.py flk_top core)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Partitions stacked in the east, u_stream0 at the north, origins on the
# 0.48 um and 0.42 um track grids, so that the partitions' pins lie on the
# top's tracks
STREAM_X       := $(shell FLK_OUTLINE=$(OUTLINE) python3 scripts/outline.py flk_top stream_x)
STREAM_Y       := $(shell FLK_OUTLINE=$(OUTLINE) python3 scripts/outline.py flk_top stream_y)

# Crossing FIFO slices turned R90 in two columns of two against the west
# edge, below the link pins, with a channel for the western column's pins
FIFO_WEST      := 10
FIFO_SOUTH     := 20
FIFO_CHANNEL   := 40
FIFO_GAP       := 20
MACRO_HALO     := 10
MACRO_SETTINGS        := $(STREAM_X) $(STREAM_Y) $(FIFO_WEST) $(FIFO_SOUTH) $(FIFO_CHANNEL) $(FIFO_GAP) $(MACRO_HALO)

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The top's own chains; the partitions' chains pass through to the ports
SCAN_CHAINS    := 0 u_cmux_core 1 u_cmux_aclk 2 u_cmux_rx
SCAN_EXCLUDE   := rst_boundary_q* *u_rst_sync_*
# Chain order by location: columns, release 1.0's, or rows (scan_stitch.tcl)
SCAN_ORDER     := columns

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
PDN_TM1_WIDTH  := 4.00
PDN_TM1_PITCH  := 60.00
PDN_TM1_OFFSET := 20.00
PDN_TM2_WIDTH  := 6.00
PDN_TM2_PITCH  := 60.00
PDN_TM2_OFFSET := 20.00
PDN_M5_WIDTH   := 2.40
PDN_M5_PITCH   := 20.16
PDN_M5_OFFSET  := 8.00
PDN_FIFO_CHANNEL_PAIR := 0
PDN_SETTINGS          := $(PDN_TM1_WIDTH) $(PDN_TM1_PITCH) $(PDN_TM1_OFFSET) \
                         $(PDN_TM2_WIDTH) $(PDN_TM2_PITCH) $(PDN_TM2_OFFSET) \
                         $(PDN_M5_WIDTH) $(PDN_M5_PITCH) $(PDN_M5_OFFSET) $(PDN_FIFO_CHANNEL_PAIR)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The placer keeps none of its own buffering (PLACE_KEEP_RESIZE 0). Buffers
# that it chose while the cells were still spreading stayed in the netlist
# and made 40% of the top's cell area, most of them on wires that were long
# only at that moment.
PLACE_DENSITY     := 0.60
# Each constant pin of the FIFO slices keeps a tie cell of its own. Shared
# tie cells on their east-edge pins, turned W, left Metal2 notches of the
# same net at the pins (M2.b) that only sign-off's deck saw, and the top
# has no utilization target.
MACRO_TIE_FANOUT := 0
# The top has no utilization target, so repair keeps its slack
AREA_RECOVERY  := 0
PLACE_KEEP_RESIZE := 0
PORT_BUFFERS_KEPT := 0
ROUTING_LAYERS    := Metal2-TopMetal1
SETUP_MARGIN      := 0.0

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The SRAM clock pins hang on a tree node about 1.0 ns ahead of the mean
# register arrival at the slow corner (offset schedule), driven by a buffer
# of their own, beside the macros or beside the node. Where even the root
# is too late, buffers at the root delay the registers' tree instead.
CTS_MAX_SKEW       := 0.40
CTS_BUFFERS        := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
EARLY_CLOCK_OFFSET := 1.0
EARLY_CLOCK_BUFFER := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
EARLY_CLOCK_STEP   := 0.2
EARLY_CLOCK_TOLERANCE  := 0.05
EARLY_CLOCK_ROOT_DELAY := 8
EARLY_CLOCK_ROOT_BUFFER := sg13g2_buf_4
HOLD_MARGIN        := 0.05

# The partitions' core_clk pins are early pins too: each hangs on a node of
# its own that leads the top's core_clk registers by the partition's
# insertion from that pin (its abstract's .insertion), so that the
# partitions' registers meet the top's. Left to the tree builder, with the
# views' insertion, the top's registers came 0.39 ns after the partitions'
# in the routed layout (run hierarchy_balance), and flat timing missed
# hold at scan_in. tx_ls_clk has no register at the top. The tree stage
# aims BLOCK_EARLY_BIAS earlier, since the routes made the pins up to
# 0.25 ns later, and the routed ECO tunes them with lag buffers; an aim of
# 0.30 ns earlier cost hold at the pixel ports.
BLOCK_EARLY_PINS   := core_clk
BLOCK_EARLY_BIAS   := 0.15

# aclk registers exchange data with the register file's core_clk registers
# in both directions, so the aclk tree is delayed behind its clock mux until
# its registers meet those registers' mean arrival, in shift as in func
CTS_BALANCE        := aclk core_clk u_regs.* u_cmux_aclk.u_cell
SCAN_CLOCK_PORTS   := scan_clk
SCAN_CLOCK_BUFFER  := sg13g2_buf_16
BALANCE_TOLERANCE  := 0.05
BALANCE_MAX_BUFFERS := 24
BALANCE_BUFFER     := sg13g2_buf_4

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The offsets and the balance of the tree stage are set again on the global
# routes, one root buffer at a time
CLOCK_TUNE_TOLERANCE := 0.04
CLOCK_TUNE_ROUNDS  := 8
CLOCK_TUNE_BUFFER  := sg13g2_buf_4
# The global routes read the FIFO groups' offsets about 0.1 ns nearer their
# target than the routed layout (run clock_balance), so the tune aims 0.1 ns
# under the scheduled 1.0 ns
CLOCK_TUNE_BIAS    := 0.10
BLOCK_DIODES       := 1
REPAIR_MARGIN      := 15
GRT_ADJUSTMENTS    := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15
# Hold on the global routes, one buffer an end in up to three rounds: the
# router's repair command put 1,695 buffers on 78 ends, 0.043 ns under at
# worst (run hierarchy_balance)
GRT_HOLD_ROUNDS    := 3
GRT_HOLD_BUFFER    := sg13g2_buf_2
FILL_CELLS         := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Routed ECO of the clock offsets
# Each early group within ECO_TOLERANCE of its offset on the extracted
# wires, aimed within ECO_AIM, in at most ECO_ROUNDS routes
ECO_TOLERANCE      := 0.02
ECO_AIM            := 0.01
ECO_ROUNDS         := 3
ECO_MAX_LAGS       := 8
ECO_LAG_BUFFER     := sg13g2_buf_4
ECO_LAG_SIZES      := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
ECO_FEED_BUFFER    := sg13g2_buf_16
# The FIFO's B_CLK group is fed through repeaters to its pins' middle, and
# delay on the registers' side is allowed for the top's own taps.
ECO_FEED_SPAN      := 400
ECO_FEED_SLEW      := 0.40
ECO_REG_DELAY      := 1
# Hold at the fast corner on the extracted wires
# The sign-off's fast-corner extraction reads hold about 40 ps under the
# layout's own at the partitions' reset pins, and flat timing 44 ps under
# the sign-off's view timing there (rst_boundary_q to u_stream1 core_rst_n:
# +0.06, +0.021 and -0.023 ns, run hierarchy_balance), which the margin
# covers.
ECO_HOLD_MARGIN    := 0.11
ECO_HOLD_BUFFER    := sg13g2_buf_2
ECO_HOLD_ROUNDS    := 5

# The settings above reach the layout scripts as FLK_<name> (Makefile, Environment)
FLK_ENV += TOP DIE_AREA CORE_AREA STREAM_X STREAM_Y FIFO_WEST FIFO_SOUTH \
           FIFO_CHANNEL FIFO_GAP MACRO_HALO SCAN_CHAINS SCAN_EXCLUDE SCAN_ORDER PDN_TM1_WIDTH \
           PDN_TM1_PITCH PDN_TM1_OFFSET PDN_TM2_WIDTH PDN_TM2_PITCH PDN_TM2_OFFSET \
           PDN_M5_WIDTH PDN_M5_PITCH PDN_M5_OFFSET PDN_FIFO_CHANNEL_PAIR PLACE_DENSITY MACRO_TIE_FANOUT AREA_RECOVERY PLACE_KEEP_RESIZE PORT_BUFFERS_KEPT \
           ROUTING_LAYERS SETUP_MARGIN CTS_MAX_SKEW CTS_BUFFERS EARLY_CLOCK_OFFSET \
           EARLY_CLOCK_BUFFER EARLY_CLOCK_STEP EARLY_CLOCK_TOLERANCE \
           EARLY_CLOCK_ROOT_DELAY EARLY_CLOCK_ROOT_BUFFER HOLD_MARGIN BLOCK_EARLY_PINS \
           BLOCK_EARLY_BIAS CTS_BALANCE SCAN_CLOCK_PORTS SCAN_CLOCK_BUFFER \
           BALANCE_TOLERANCE BALANCE_MAX_BUFFERS BALANCE_BUFFER CLOCK_TUNE_TOLERANCE \
           CLOCK_TUNE_ROUNDS CLOCK_TUNE_BUFFER CLOCK_TUNE_BIAS BLOCK_DIODES \
           REPAIR_MARGIN GRT_ADJUSTMENTS GRT_HOLD_ROUNDS GRT_HOLD_BUFFER FILL_CELLS \
           ECO_TOLERANCE ECO_AIM ECO_ROUNDS ECO_MAX_LAGS ECO_LAG_BUFFER ECO_LAG_SIZES \
           ECO_FEED_BUFFER ECO_FEED_SPAN ECO_FEED_SLEW ECO_REG_DELAY ECO_HOLD_MARGIN \
           ECO_HOLD_BUFFER ECO_HOLD_ROUNDS
