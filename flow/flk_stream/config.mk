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
export ROUTING_LAYERS := Metal2-Metal5
export SETUP_MARGIN   := 0.0
