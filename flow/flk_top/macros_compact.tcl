# ============================================================================
# macros_compact.tcl : flk_top macros and plain channels, compact outline
# ============================================================================

source flow/flk_top/macros.tcl

# Blockages over the channels between partitions
# No top net ends in a channel, since every partition pin lies on a west or
# east edge, so the channels hold wires alone.
set block [ord::get_db_block]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "flk_stream"} {
    lappend boxes [$inst getBBox]
  }
}
set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes]
foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
  set region [list [expr {[$lower xMin] / $dbu}] [expr {[$lower yMax] / $dbu}] \
    [expr {[$lower xMax] / $dbu}] [expr {[$upper yMin] / $dbu}]]
  create_blockage -region $region
  puts "macros: blockage over the channel $region um"
}

source flow/common/save.tcl
