# ============================================================================
# flat_load.tcl : both levels linked flat for one mode and corner
# ============================================================================

# Items are printed as PASS, FAIL or NOTE lines, which the driver collects
proc item {verdict name figure {detail ""}} {
  puts [format "%-4s  %-44s %12s  %s" $verdict $name $figure $detail]
}

proc decimal {value} {
  format "%.3f" $value
}

# Cells and netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if {![link_design $::env(FLAT_TOP) -no_black_boxes]} {
  error "$::env(FLAT_TOP) does not link: a cell is in no Liberty file"
}
set instances $::env(FLAT_INSTANCES)
set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)

# Clock tree present
# A net that reaches more register clock pins than a tree leaf can drive
# shows that no tree was built, as on a placed layout.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict incr sinks [get_full_name [get_nets -of_objects $pin]]
}
set widest ""
set widest_count 0
dict for {net count} $sinks {
  if {$count > $widest_count} {
    set widest $net
    set widest_count $count
  }
}
set tree_built [expr {$widest_count <= $::env(FLAT_TREE_FANOUT)}]
if {$tree_built} {
  item PASS "$mode $corner clock tree built" $widest_count "largest leaf net $widest"
} else {
  item FAIL "$mode $corner clock tree built" $widest_count \
    "net $widest drives $widest_count register clock pins, so clocks stay ideal"
}

# Constraints, with the partition's own exceptions in each copy
# Parasitics ahead of the constraints, whose port budgets count from the
# registers' mean clock arrival and need the extracted wires to find it
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

set ::clock_tree_built $tree_built
read_sdc $::env(FLAT_SDC)
foreach sdc $::env(FLAT_BLOCK_SDC) {
  foreach instance $instances {
    current_instance $instance
    read_sdc $sdc
    current_instance
  }
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Parasitics

# Register clock pins and their arrivals
# An arrival is taken midway between early and late, where the symmetric
# derates cancel, so it is the nominal latency of the tree.
proc mid_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($late + $early) / 2.0}
}

proc level_of {name} {
  foreach instance $::instances {
    if {[string match "$instance/*" $name]} {
      return $instance
    }
  }
  return top
}

# Flops of one clock, without macros and clock gates, which are no leaves
# of the balanced tree
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
      continue
    }
    lappend sinks $pin
  }
  return $sinks
}

# Offset schedule from its table in the plan: clock pins, clock, the level
# whose flops are the reference, and the offset at the slow corner
proc offset_schedule {plan title} {
  set lines [split [read [open $plan]] "\n"]
  set start [lsearch -exact $lines $title]
  if {$start < 0} {
    error "no section '$title' in $plan"
  }
  set rules 0
  set rows {}
  foreach line [lrange $lines $start end] {
    if {[regexp {^=+( +=+)+ *$} $line]} {
      incr rules
      if {$rules == 3} {
        break
      }
      continue
    }
    # A row's first column is never empty, so a line that starts with a
    # blank continues the row above
    if {$rules == 2 && [regexp {^\S} $line]} {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] < 4 || ![string is double -strict [lindex $fields 3]]} {
        error "unread schedule row: $line"
      }
      lappend rows [string map {`` {}} [lrange $fields 0 3]]
    }
  }
  if {[llength $rows] == 0} {
    error "no offsets in the table of '$title'"
  }
  return $rows
}
