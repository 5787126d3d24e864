# ============================================================================
# handoff_liberty.tcl : one corner's timing view of a routed level
# ============================================================================

set skip_constraints 1
source flow/common/load.tcl

# Parasitics before constraints
# The timer sees extracted wires only from a SPEF, and the port budgets
# count from the registers' mean clock arrival on those wires.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLK_FLOW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(FLK_TOP)_$::env(CORNER) -cell_name $::env(FLK_TOP) \
  $::env(HANDOFF_VIEWS)/$::env(FLK_TOP)_$::env(CORNER).lib
