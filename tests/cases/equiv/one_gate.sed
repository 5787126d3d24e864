# ============================================================================
# one_gate.sed : first NAND2 on a register file net made a NOR2
# ============================================================================

# An instance spans three lines; once one is changed, the rest is copied
/^ *sg13g2_nand2_1 /{
  N
  N
  /u_regs\./{
    s/sg13g2_nand2_1 /sg13g2_nor2_1 /
    :rest
    n
    b rest
  }
}
