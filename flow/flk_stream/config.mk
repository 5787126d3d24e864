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
# 119 rows of 4854 sites, about 5 um inside the die; rows lie on multiples
# of their height from the die origin
export DIE_AREA       := 0 0 2340 460
export CORE_AREA      := 4.80 3.78 2334.72 453.60

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Even and odd banks side by side under the north edge, x 944 to 2320 um,
# pins on their south edge towards the read logic
export MACRO_HALO     := 10
export SRAM_EVEN_XY   := 944.16 233.52
export SRAM_ODD_XY    := 1634.88 233.52
MACRO_SETTINGS        := $(MACRO_HALO) $(SRAM_EVEN_XY) $(SRAM_ODD_XY)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
export PIN_LAYER      := Metal3
export PIN_PITCH      := 1.26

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
