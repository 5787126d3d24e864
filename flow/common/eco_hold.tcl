# ============================================================================
# eco_hold.tcl : hold repair at the fast corner on the routed layout
# ============================================================================

# The layout stages time the slow corner only, where hold at the ports
# reads about 0.15 ns better than at the fast corner. This session loads the
# fast corner's cells and puts a hold buffer ahead of each end that lies
# under the margin there on the extracted wires. The repair command was
# not used, because it buffered about 390 ends for one under the margin.

set ::clock_tree_built 1
source flow/common/load.tcl
source flow/common/eco_route.tcl

set_routing_layers -signal $::env(FLK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(FLK_GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set stage [file tail $::env(OUT)]
read_spef $::env(IN_SPEF)

set report [open $::env(REPORTS)/$stage.hold w]
proc worst_hold {} {
  set paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "eco_hold: no timed hold path"
  }
  set path [lindex $paths 0]
  list [sta::time_sta_ui [$path slack]] [get_full_name [$path endpoint]]
}
proc hold_failing {margin} {
  llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin]
}
lassign [worst_hold] slack endpoint
set before [hold_failing $::env(FLK_ECO_HOLD_MARGIN)]
puts $report [format "%-8s %10s %8s  %s" when hold_ns under endpoint]
puts $report [format "%-8s %10.3f %8d  %s" before $slack $before $endpoint]

# Buffer names start with HOLD_PREFIX where a later ECO adds its own
set prefix hold_eco
if {[info exists ::env(HOLD_PREFIX)]} {
  set prefix $::env(HOLD_PREFIX)
}
set count 0
for {set round 0} {$round < $::env(FLK_ECO_HOLD_ROUNDS)} {incr round} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $::env(FLK_ECO_HOLD_MARGIN)] {
    lappend ends [$path endpoint]
  }
  if {![llength $ends]} {
    break
  }
  eco_start
  foreach end $ends {
    set name ${prefix}_${round}_$count
    if {[$end is_top_level_port]} {
      insert_buffer -buffer_cell $::env(FLK_ECO_HOLD_BUFFER) -net [get_nets -of_objects $end] \
        -buffer_name $name -net_name ${name}_net
    } else {
      insert_buffer -buffer_cell $::env(FLK_ECO_HOLD_BUFFER) -load_pins $end \
        -buffer_name $name -net_name ${name}_net
    }
    incr count
  }
  eco_finish $stage
  lassign [worst_hold] slack endpoint
  puts $report [format "%-8s %10.3f %8d  %s" "round $round" $slack [hold_failing $::env(FLK_ECO_HOLD_MARGIN)] $endpoint]
}
puts $report "$count hold buffers"
close $report

eco_pass $stage
source flow/common/save.tcl
