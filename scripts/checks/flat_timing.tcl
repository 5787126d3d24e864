# ============================================================================
# flat_timing.tcl : worst setup and hold across the hierarchy
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set failed [expr {!$tree_built}]

# Parasitics on every loaded net
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 0} {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] == 0} {
    error "unannotated driver $name not found in the design"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] == 0} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $ports] > 0} {
    lappend missing [get_full_name $net]
  }
}
if {[llength $missing] == 0} {
  item PASS "$mode $corner nets without parasitics" 0
} else {
  item FAIL "$mode $corner nets without parasitics" [llength $missing] "first [lindex $missing 0]"
  set failed 1
}

# Worst slack of each side
# Ideal clocks on a layout without a tree give a figure for information,
# and the tree item above has already failed the check.
set clocks [expr {$tree_built ? "propagated clocks" : "ideal clocks"}]
foreach {side delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    item FAIL "$mode $corner $side worst slack ns" none "no timed path"
    set failed 1
    continue
  }
  set worst [lindex $paths 0]
  set slack [sta::time_sta_ui [$worst slack]]
  set detail "[get_full_name [$worst startpoint]] -> [get_full_name [$worst endpoint]], $clocks"
  if {$slack >= 0.0} {
    item PASS "$mode $corner $side worst slack ns" [decimal $slack] $detail
  } else {
    item FAIL "$mode $corner $side worst slack ns" [decimal $slack] $detail
    set failed 1
  }
}

exit $failed
