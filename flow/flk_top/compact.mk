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

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains in bands of rows. Release 1.0's order by x over the whole height
# put 160 to 230 scan links across every cut of the column, and its links
# pulled the flops apart in the timing-driven placement, so the busiest cut
# carried 2,286 nets against 1,557 with the chains in rows.
SCAN_ORDER     := rows
