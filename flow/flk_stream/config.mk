# ============================================================================
# config.mk : flk_stream implementation settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
TOP            := flk_stream
SYNTH_BLACKBOX        :=
MACRO_CELLS           := RM_IHPSG13_2P_512x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Die and core from the outline of both levels; rows lie on multiples of
# their height from the die origin
DIE_AREA       := $(shell FLK_OUTLINE=$(OUTLINE) python3 scripts/outline.py flk_stream die)
CORE_AREA      := $(shell FLK_OUTLINE=$(OUTLINE) python3 scripts/outline.py flk_stream core)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Even and odd banks side by side against the core's north-east corner, pins
# on their south edge towards the read logic. The odd bank keeps clear of
# the east edge by its halo and a row piece too short to hold cells.
MACRO_HALO     := 10
SRAM_GAP       := 5.2
SRAM_EAST_GAP  := 14.35
MACRO_SETTINGS        := $(MACRO_HALO) $(SRAM_GAP) $(SRAM_EAST_GAP)

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chain number and clock port, one chain per domain
SCAN_CHAINS    := 0 core_clk 1 tx_ls_clk
SCAN_EXCLUDE   := rst_boundary_q* *u_rst_sync_*
# Chain order by location: columns, release 1.0's, or rows (scan_stitch.tcl)
SCAN_ORDER     := columns

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
PDN_TM1_WIDTH  := 4.00
PDN_TM1_PITCH  := 60.00
PDN_TM1_OFFSET := 20.00
PDN_M5_WIDTH   := 2.40
PDN_M5_PITCH   := 20.16
PDN_M5_OFFSET  := 8.00
PDN_FIFO_CHANNEL_PAIR := 0
PDN_SETTINGS          := $(PDN_TM1_WIDTH) $(PDN_TM1_PITCH) $(PDN_TM1_OFFSET) \
                         $(PDN_M5_WIDTH) $(PDN_M5_PITCH) $(PDN_M5_OFFSET)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
PLACE_DENSITY  := 0.72
# The macros' constant pins share tie cells, each of at most the cells'
# fanout limit, in place of the repair's one tie cell a pin
MACRO_TIE_FANOUT := 8
# Placement and repair spend the slack beyond the target on area, since the
# outline is sized for 66% after routing
AREA_RECOVERY  := 1
PLACE_KEEP_RESIZE := 1
PORT_BUFFERS_KEPT := 0
ROUTING_LAYERS := Metal2-Metal5
SETUP_MARGIN   := 0.0

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The SRAM clock pins hang on a tree node about 1.0 ns ahead of the mean
# register arrival at the slow corner (offset schedule), driven by a buffer
# of their own, beside the macros or beside the node. Where even the root
# is too late, buffers at the root delay the registers' tree instead.
CTS_MAX_SKEW       := 0.30
# A leaf drives at most 8 clock pins, the cells' fanout limit, which
# sg13g2_buf_2 drives within the slew limit in less area than sg13g2_buf_4
CTS_BUFFERS        := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
EARLY_CLOCK_OFFSET := 1.0
EARLY_CLOCK_BUFFER := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
EARLY_CLOCK_STEP   := 0.2
EARLY_CLOCK_TOLERANCE  := 0.05
EARLY_CLOCK_ROOT_DELAY := 8
EARLY_CLOCK_ROOT_BUFFER := sg13g2_buf_4
HOLD_MARGIN        := 0.1
BLOCK_EARLY_PINS   :=
BLOCK_EARLY_BIAS   := 0
CTS_BALANCE        :=
SCAN_CLOCK_PORTS   := 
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
CLOCK_TUNE_BIAS    := 0.0
BLOCK_DIODES       := 0
REPAIR_MARGIN      := 15
GRT_ADJUSTMENTS    := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
# Hold on the global routes by the router's repair command
GRT_HOLD_ROUNDS    := 0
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
# The partition's tap is its clock pin, so delay on the registers' side
# would widen the skew through the hierarchy (0.13 to 0.53 ns for 0.27 ns),
# and its early buffer's slew is within the limit where it stands.
ECO_FEED_SPAN      := 0
ECO_FEED_SLEW      := 0.40
ECO_REG_DELAY      := 0
# Hold at the fast corner on the extracted wires
# The sign-off's fast-corner extraction reads hold at the ports about 20 ps
# under the layout's own, which the margin covers.
ECO_HOLD_MARGIN    := 0.06
ECO_HOLD_BUFFER    := sg13g2_buf_2
ECO_HOLD_ROUNDS    := 3

# The settings above reach the layout scripts as FLK_<name> (Makefile, Environment)
FLK_ENV += TOP DIE_AREA CORE_AREA MACRO_HALO SRAM_GAP SRAM_EAST_GAP \
           SCAN_CHAINS SCAN_EXCLUDE SCAN_ORDER PDN_TM1_WIDTH PDN_TM1_PITCH PDN_TM1_OFFSET \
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
