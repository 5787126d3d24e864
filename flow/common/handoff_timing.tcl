# ============================================================================
# handoff_timing.tcl : slack figures of one mode and corner
# ============================================================================

# Cells and netlists
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(TIMING_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TIMING_TOP)

# Parasitics, the partitions' below their instances
read_spef $::env(TIMING_SPEF)
foreach instance $::env(TIMING_INSTANCES) {
  read_spef -path $instance $::env(TIMING_BLOCK_SPEF)
}

# Constraints of the mode
# They are read after the parasitics, because the port budgets count from
# the registers' mean clock arrival on the extracted wires. In the flat
# design each partition instance also gets its own crossings.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
foreach sdc $::env(TIMING_BLOCK_SDC) {
  foreach instance $::env(TIMING_INSTANCES) {
    current_instance $instance
    read_sdc $sdc
    current_instance
  }
}
set_propagated_clock [all_clocks]

# Figures and worst paths of each side
# Setup counts every late check (recovery and bounded crossings too), and
# hold every early one. An endpoint fails once, with its worst path.
set figures [open $::env(TIMING_OUT).part w]
foreach {side delay} {setup max hold min} {
  puts $figures [format "figure %s_slack_ns %.3f" $side [worst_slack -$delay]]
  puts $figures [format "figure %s_tns_ns %.3f" $side [total_negative_slack -$delay]]

  set failing [dict create]
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max 0.0] {
    if {[sta::time_sta_ui [$end slack]] < 0.0} {
      dict set failing [get_full_name [$end endpoint]] 1
    }
  }
  puts $figures [format "figure %s_failing %d" $side [dict size $failing]]

  set worst {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count $::env(TIMING_PATHS) \
                 -endpoint_path_count 1] {
    lappend worst [list [sta::time_sta_ui [$end slack]] \
      [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
  }
  foreach path [lrange [lsort -real -index 0 $worst] 0 [expr {$::env(TIMING_PATHS) - 1}]] {
    puts $figures [format "path %s %.3f %s %s" $side {*}$path]
  }
}
close $figures
file rename -force $::env(TIMING_OUT).part $::env(TIMING_OUT)
