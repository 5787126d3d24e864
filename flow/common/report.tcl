# ============================================================================
# report.tcl : timing by clock, worst paths and utilization
# ============================================================================

set stage [file tail $::env(OUT)]
set rpt $::env(REPORTS)/$stage

# Slack by clock, and of the recovery and removal checks: the worst path,
# which may have slack to spare, and the total and count of the ends that miss
set groups {}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
lappend groups asynchronous
set summary [open $rpt.timing w]
puts $summary [format "%-12s %10s %10s %8s %10s %8s" clock wns_ns tns_ns failing hold_ns hold_failing]
foreach name $groups {
  set worst [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
  set wns [expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : 0.0}]
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $name -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set tns [expr {$tns + [sta::time_sta_ui [$path slack]]}]
    incr failing
  }
  set shortest [find_timing_paths -path_group $name -path_delay min -group_path_count 1]
  set hold [expr {[llength $shortest] ? [sta::time_sta_ui [[lindex $shortest 0] slack]] : 0.0}]
  set hold_failing [llength [find_timing_paths -path_group $name -path_delay min \
                     -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
  puts $summary [format "%-12s %10.3f %10.3f %8d %10.3f %8d" $name $wns $tns $failing $hold $hold_failing]
}
close $summary

# Failing paths, one per end, for the RTL owners: slack, gates on the path
# and the units at both ends
set failing [open $rpt.failing w]
puts $failing [format "%-10s %8s %6s  %-16s %-16s %s" clock slack_ns depth start_unit end_unit "start -> end"]
foreach name $groups {
  foreach path [find_timing_paths -path_group $name -path_delay max \
                  -group_path_count 50 -endpoint_path_count 1 -slack_max 0.0] {
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path endpoint]]
    set cells {}
    foreach pin [[$path path] pins] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[lsearch -exact $cells $cell] < 0} {
        lappend cells $cell
      }
    }
    set depth [expr {[llength $cells] - 2}]
    puts $failing [format "%-10s %8.3f %6d  %-16s %-16s %s -> %s" $name \
      [sta::time_sta_ui [$path slack]] $depth \
      [lindex [split $start .] 0] [lindex [split $end .] 0] $start $end]
  }
}
close $failing

report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} \
  -format full_clock_expanded > $rpt.paths
report_checks -path_delay max -group_path_count 200 -format end > $rpt.ends
report_design_area > $rpt.area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $rpt.drv

# Standard-cell utilization: cells without fill, tap or decap over the core
# less the macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set util [open $rpt.util w]
puts $util [format "core_area_um2     %12.1f" $core_area]
puts $util [format "macro_area_um2    %12.1f" $macro_area]
puts $util [format "cell_area_um2     %12.1f" $cell_area]
puts $util [format "utilization_pct   %12.2f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $util
