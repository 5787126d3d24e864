# ============================================================================
# hold_ends.tcl : one hold buffer ahead of each end under the margin
# ============================================================================

# The router's repair_timing -hold strung about 20 buffers on each failing
# end of the top (1,682 for 22 pixel-port ends 0.043 ns under, run
# hierarchy_balance). Here each end under the margin gets one buffer
# straight ahead of it, a round at a time, and is timed again.

# Ends under the margin, by the current parasitics
proc hold_ends {margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    lappend ends [$path endpoint]
  }
  return $ends
}

# One buffer of the type ahead of each end; a port's whole net is buffered
proc hold_buffer_ends {ends buffer prefix} {
  set count 0
  foreach end $ends {
    set name ${prefix}_$count
    if {[$end is_top_level_port]} {
      insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $end] \
        -buffer_name $name -net_name ${name}_net
    } else {
      insert_buffer -buffer_cell $buffer -load_pins $end -buffer_name $name -net_name ${name}_net
    }
    incr count
  }
  return $count
}
