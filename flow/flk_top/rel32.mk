# ============================================================================
# rel32.mk : flk_top settings of release 3.2, after grade150.mk
# ============================================================================

# ----------------------------------------------------------------------------
# Spare cells (plan, section 17)
# ----------------------------------------------------------------------------
# A group holds what an ECO of this design needs: inverters and buffers at
# the design's drive strengths, two-input gates, a mux, an XOR and a flop
# with reset of the design's kind, its inputs tied low. The groups stand on
# a grid through the placed logic, within 300 um of
# every cell with 20 um left for legalization, and one sits on the
# registers of each control unit with a second flop.
SPARE_MIX          := sg13g2_inv_1 2 sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_nand2_1 2 \
                      sg13g2_nor2_1 2 sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_mux2_1 1 \
                      sg13g2_xor2_1 1 sg13g2_sdfrbpq_1 1
SPARE_CONTROL_MIX  := sg13g2_sdfrbpq_1 1
# Rows under 19.2 um, too narrow for the flop of 16.8 um beside its
# neighbours, take the mix without it
SPARE_NARROW_ROW   := 19.2
SPARE_NARROW_MIX   := sg13g2_inv_1 2 sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_nand2_1 2 \
                      sg13g2_nor2_1 2 sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_mux2_1 1 \
                      sg13g2_xor2_1 1
SPARE_TIE          := sg13g2_tielo
SPARE_TIE_FANOUT   := 8
SPARE_GRID         := 57.6
SPARE_REACH        := 300
SPARE_SLACK        := 40
SPARE_PREFIX       := spare_g
SPARE_BLOCK_WIDTH  := 19.2
# The groups that the placement gives (plan, section 17.3), which the own
# spare check holds
SPARE_GROUPS         := 35
SPARE_CONTROL_GROUPS := 3
SPARE_NARROW_GROUPS  := 7
# The register file, the MTP framer and the stream distributor
SPARE_ANCHORS      := u_regs u_framer u_dist
SPARE_SETTINGS     := $(SPARE_MIX) / $(SPARE_CONTROL_MIX) / $(SPARE_NARROW_ROW) $(SPARE_NARROW_MIX) / $(SPARE_TIE) $(SPARE_TIE_FANOUT) \
                      $(SPARE_GRID) $(SPARE_REACH) $(SPARE_SLACK) $(SPARE_PREFIX) $(SPARE_BLOCK_WIDTH) $(SPARE_ANCHORS)

FLK_ENV += SPARE_MIX SPARE_CONTROL_MIX SPARE_NARROW_ROW SPARE_NARROW_MIX SPARE_TIE SPARE_TIE_FANOUT SPARE_GRID SPARE_REACH \
           SPARE_SLACK SPARE_PREFIX SPARE_BLOCK_WIDTH SPARE_ANCHORS

# ----------------------------------------------------------------------------
# Routed ECO
# ----------------------------------------------------------------------------
# The offsets' repeaters make the top's core_clk registers 0.5 ns later
# than the global routes had them, so the aclk tree is balanced again on
# the extracted wires, to lead the register file's core_clk registers by
# 0.20 ns at the slow corner, the middle of the window in which the paths
# between the two clocks keep 0.11 ns of hold at both corners (plan,
# section 17.6)
ECO_BALANCE           := aclk core_clk u_regs.* u_cmux_aclk.u_cell
ECO_BALANCE_OFFSET    := 0.20
ECO_BALANCE_TOLERANCE := 0.06

# Hold is repaired to release 2.0's margin again, which covers the 44 ps by
# which flat timing reads the partitions' reset pins under the sign-off's
# views
ECO_HOLD_MARGIN       := 0.11

FLK_ENV += ECO_BALANCE ECO_BALANCE_OFFSET ECO_BALANCE_TOLERANCE
