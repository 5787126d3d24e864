# ============================================================================
# abstract.tcl : LEF and one corner's timing view of a placed partition
# ============================================================================

source flow/common/load.tcl

set views [file dirname $::env(OUT)]
estimate_parasitics -placement
write_timing_model -library_name $::env(TOP)_$::env(CORNER) -cell_name $::env(TOP) \
  $views/$::env(TOP)_$::env(CORNER).lib

# Every layer that the partition uses is closed over its whole area, so that
# the top routes only in the channels and joins the supply pins from above.
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
}
