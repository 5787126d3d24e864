# ============================================================================
# config.mk : flk_top implementation settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export TOP            := flk_top
SYNTH_BLACKBOX        := flk_stream
MACRO_CELLS           := RM_IHPSG13_2P_256x32_c2_bm_bist
BLOCKS                := flk_stream

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Die and core from the outline of both levels. The core reaches to 0.56 um
# of the east edge, so that the port buffers find rows beside the partitions.
export DIE_AREA       := $(shell python3 scripts/outline.py flk_top die)
export CORE_AREA      := $(shell python3 scripts/outline.py flk_top core)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Partitions stacked in the east, u_stream0 at the north, origins on the
# 0.48 um and 0.42 um track grids, so that the partitions' pins lie on the
# top's tracks
export STREAM_X       := $(shell python3 scripts/outline.py flk_top stream_x)
export STREAM_Y       := $(shell python3 scripts/outline.py flk_top stream_y)

# Crossing FIFO slices in two facing pairs at the south end of the column,
# R0 above and MX below a band of write and read logic in each pair, the
# pairs back to back
export FIFO_X         := 38.40
export FIFO_SOUTH     := 10
export FIFO_BAND      := 100
export FIFO_GAP       := 20
export FIFO_ORIENT    := R0 MX R0 MX
export MACRO_HALO     := 10
MACRO_SETTINGS        := $(STREAM_X) $(STREAM_Y) $(FIFO_X) $(FIFO_SOUTH) $(FIFO_BAND) $(FIFO_GAP) \
                         $(FIFO_ORIENT) $(MACRO_HALO)

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The top's own chains; the partitions' chains pass through to the ports
export SCAN_CHAINS    := 0 u_cmux_core 1 u_cmux_aclk 2 u_cmux_rx
export SCAN_EXCLUDE   := rst_boundary_q* *u_rst_sync_*

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
export PDN_TM1_WIDTH  := 4.00
export PDN_TM1_PITCH  := 60.00
export PDN_TM1_OFFSET := 20.00
export PDN_TM2_WIDTH  := 6.00
export PDN_TM2_PITCH  := 60.00
export PDN_TM2_OFFSET := 20.00
export PDN_M5_WIDTH   := 2.40
export PDN_M5_PITCH   := 20.16
export PDN_M5_OFFSET  := 8.00
PDN_SETTINGS          := $(PDN_TM1_WIDTH) $(PDN_TM1_PITCH) $(PDN_TM1_OFFSET) \
                         $(PDN_TM2_WIDTH) $(PDN_TM2_PITCH) $(PDN_TM2_OFFSET) \
                         $(PDN_M5_WIDTH) $(PDN_M5_PITCH) $(PDN_M5_OFFSET)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The placer keeps none of its own buffering (PLACE_KEEP_RESIZE 0). Buffers
# that it chose while the cells were still spreading stayed in the netlist
# and made 40% of the top's cell area, most of them on wires that were long
# only at that moment.
export PLACE_DENSITY     := 0.60
export PLACE_KEEP_RESIZE := 0
export ROUTING_LAYERS    := Metal2-TopMetal1
export SETUP_MARGIN      := 0.0
