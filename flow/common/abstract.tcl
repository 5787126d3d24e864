# ============================================================================
# abstract.tcl : LEF and one corner's timing view of a partition
# ============================================================================

set ::clock_tree_built 1
source flow/common/load.tcl

set views [file dirname $::env(OUT)]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_timing_model -library_name $::env(TOP)_$::env(CORNER) -cell_name $::env(TOP) \
  $views/$::env(TOP)_$::env(CORNER).lib

# Every layer that the partition uses is closed over its whole area, so that
# the top routes only in the channels and joins the supply pins from above.
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
}
