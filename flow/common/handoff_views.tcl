# ============================================================================
# handoff_views.tcl : supply netlist and abstract of a routed level
# ============================================================================

set skip_constraints 1
source flow/common/load.tcl

write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)

# Abstract
# The partition's LEF comes from its abstract stage. The top's is written
# in the same form, with every layer that it uses closed over the die.
if {$::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
