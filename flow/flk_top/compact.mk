# ============================================================================
# compact.mk : flk_top settings of release 2.0's compact outline
# ============================================================================

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Placement blockages keep every cell out of the channels between the
# partitions, which hold only wires. The first compact layout had 180 logic
# cells of the framer, the FIFO and the register file there, and soft
# blockages still let 70 in (runs/compact_outline.rst).
MACROS_TCL     := flow/flk_top/macros_compact.tcl
