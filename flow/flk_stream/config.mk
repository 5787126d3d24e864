# ============================================================================
# config.mk : flk_stream implementation settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export TOP            := flk_stream
SYNTH_BLACKBOX        :=
MACRO_CELLS           := RM_IHPSG13_2P_512x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Die and core from the outline of both levels; rows lie on multiples of
# their height from the die origin
export DIE_AREA       := $(shell python3 scripts/outline.py flk_stream die)
export CORE_AREA      := $(shell python3 scripts/outline.py flk_stream core)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Even and odd banks side by side against the core's north-east corner, pins
# on their south edge towards the read logic. The odd bank keeps clear of
# the east edge by its halo and a row piece too short to hold cells.
export MACRO_HALO     := 10
export SRAM_GAP       := 5.2
export SRAM_EAST_GAP  := 14.35
MACRO_SETTINGS        := $(MACRO_HALO) $(SRAM_GAP) $(SRAM_EAST_GAP)

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chain number and clock port, one chain per domain
export SCAN_CHAINS    := 0 core_clk 1 tx_ls_clk
export SCAN_EXCLUDE   := rst_boundary_q* *u_rst_sync_*

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
export PDN_TM1_WIDTH  := 4.00
export PDN_TM1_PITCH  := 60.00
export PDN_TM1_OFFSET := 20.00
export PDN_M5_WIDTH   := 2.40
export PDN_M5_PITCH   := 20.16
export PDN_M5_OFFSET  := 8.00
PDN_SETTINGS          := $(PDN_TM1_WIDTH) $(PDN_TM1_PITCH) $(PDN_TM1_OFFSET) \
                         $(PDN_M5_WIDTH) $(PDN_M5_PITCH) $(PDN_M5_OFFSET)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY  := 0.72
export PLACE_KEEP_RESIZE := 1
export ROUTING_LAYERS := Metal2-Metal5
export SETUP_MARGIN   := 0.0

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The SRAM clock pins hang on a tree node about 1.0 ns ahead of the mean
# register arrival at the slow corner (offset schedule), driven by a buffer
# of their own, beside the macros or beside the node. Where even the root
# is too late, buffers at the root delay the registers' tree instead.
export CTS_MAX_SKEW       := 0.30
export CTS_BUFFERS        := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export EARLY_CLOCK_OFFSET := 1.0
export EARLY_CLOCK_BUFFER := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export EARLY_CLOCK_STEP   := 0.2
export EARLY_CLOCK_TOLERANCE  := 0.05
export EARLY_CLOCK_ROOT_DELAY := 8
export EARLY_CLOCK_ROOT_BUFFER := sg13g2_buf_4
export HOLD_MARGIN        := 0.1
export BLOCK_EARLY_PINS   :=
export BLOCK_EARLY_BIAS   := 0
export CTS_BALANCE        :=
export SCAN_CLOCK_PORTS   := 
export SCAN_CLOCK_BUFFER  := sg13g2_buf_16
export BALANCE_TOLERANCE  := 0.05
export BALANCE_MAX_BUFFERS := 24
export BALANCE_BUFFER     := sg13g2_buf_4

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The offsets and the balance of the tree stage are set again on the global
# routes, one root buffer at a time
export CLOCK_TUNE_TOLERANCE := 0.04
export CLOCK_TUNE_ROUNDS  := 8
export CLOCK_TUNE_BUFFER  := sg13g2_buf_4
export CLOCK_TUNE_BIAS    := 0.0
export BLOCK_DIODES       := 0
export REPAIR_MARGIN      := 15
export GRT_ADJUSTMENTS    := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
# Hold on the global routes by the router's repair command
export GRT_HOLD_ROUNDS    := 0
export GRT_HOLD_BUFFER    := sg13g2_buf_2
export FILL_CELLS         := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Routed ECO of the clock offsets
# Each early group within ECO_TOLERANCE of its offset on the extracted
# wires, aimed within ECO_AIM, in at most ECO_ROUNDS routes
export ECO_TOLERANCE      := 0.02
export ECO_AIM            := 0.01
export ECO_ROUNDS         := 3
export ECO_MAX_LAGS       := 8
export ECO_LAG_BUFFER     := sg13g2_buf_4
export ECO_LAG_SIZES      := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export ECO_FEED_BUFFER    := sg13g2_buf_16
# The partition's tap is its clock pin, so delay on the registers' side
# would widen the skew through the hierarchy (0.13 to 0.53 ns for 0.27 ns),
# and its early buffer's slew is within the limit where it stands.
export ECO_FEED_SPAN      := 0
export ECO_FEED_SLEW      := 0.40
export ECO_REG_DELAY      := 0
# Hold at the fast corner on the extracted wires
# The sign-off's fast-corner extraction reads hold at the ports about 20 ps
# under the layout's own, which the margin covers.
export ECO_HOLD_MARGIN    := 0.06
export ECO_HOLD_BUFFER    := sg13g2_buf_2
export ECO_HOLD_ROUNDS    := 3
