# ============================================================================
# count_exceptions.tcl : endpoints covered by each path exception
# ============================================================================

# Inputs
set top     $::env(EXCEPTIONS_TOP)
set mode    $::env(EXCEPTIONS_MODE)
set netlist $::env(EXCEPTIONS_NETLIST)
set out     $::env(EXCEPTIONS_OUT)

foreach lib $::env(EXCEPTIONS_LIBS) {
  read_liberty $lib
}
read_verilog $netlist
link_design $top

# ----------------------------------------------------------------------------
# Exceptions held back while the constraints are read
# ----------------------------------------------------------------------------

# Each path exception is recorded with its file and line and applied later,
# so that every one is matched against the paths as they stand without the
# others' cuts. Delay limits cut nothing and are applied first, because an
# unclocked input has no path until one bounds it.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set recorded {}

proc sdc_line {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file extension [dict get $frame file]] eq ".sdc"} {
      return "[file tail [dict get $frame file]]:[dict get $frame line]"
    }
  }
  return "?"
}

proc record_exception {command args} {
  global recorded
  # Object lists are resolved now, while the SDC's variables are in scope
  lappend recorded [list $command [sdc_line] $args]
}

foreach command $exception_commands {
  rename ::$command ::held_$command
  proc ::$command {args} "record_exception $command {*}\$args"
}

set ::env(SIGNOFF_MODE) $mode
foreach sdc $::env(EXCEPTIONS_SDC) {
  source $sdc
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

foreach command $exception_commands {
  rename ::$command {}
  rename ::held_$command ::$command
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc clock_name {clock} {
  if {$clock in {NULL {}}} {
    return "-"
  }
  return [get_name $clock]
}

# Logic value at the scan enable of the endpoint's flop, where it has one
proc scan_enable {pin} {
  set enable [get_pins -quiet "[get_full_name [$pin instance]]/SCE"]
  if {$enable eq ""} {
    return "-"
  }
  return [sta::pin_sim_logic_value $enable]
}

# Path filters of one exception, or one filter per ordered pair of groups
proc filters {command arguments} {
  set filter {}
  set groups {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {$word in {-comment -name}} {
      incr at
    } elseif {$word eq "-group"} {
      lappend groups [get_clocks [lindex $arguments [incr at]]]
    } elseif {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      lappend filter $word [lindex $arguments [incr at]]
    }
  }
  if {$command ne "set_clock_groups"} {
    return [list $filter]
  }
  if {[llength $groups] == 1} {
    lappend groups [lmap clock [all_clocks] { if {$clock in [lindex $groups 0]} continue; set clock }]
  }
  set found {}
  foreach one $groups {
    foreach other $groups {
      if {$one ne $other} {
        lappend found [list -from $one -to $other]
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Endpoints of each exception
# ----------------------------------------------------------------------------

set table [open $out w]
puts $table [join {mode site command endpoint side check launch capture scan_enable} \t]

foreach entry $recorded {
  lassign $entry command site arguments
  if {$command in {set_max_delay set_min_delay}} {
    $command {*}$arguments
  }
}

set union {}
foreach entry $recorded {
  lassign $entry command site arguments
  set pins {}
  foreach filter [filters $command $arguments] {
    # Several paths per endpoint, so that a second launching clock shows
    set ends [find_timing_paths -path_delay min_max {*}$filter \
                -group_path_count 10000000 -endpoint_path_count 8 -unique_paths_to_endpoint]
    foreach end $ends {
      set pin [get_full_name [$end pin]]
      set launch [clock_name [get_property $end startpoint_clock]]
      set capture [clock_name [get_property $end endpoint_clock]]
      set row [list $mode $site $command $pin [$end min_max] [$end check_role] $launch $capture \
                 [scan_enable [$end pin]]]
      if {![dict exists $pins $row]} {
        dict set pins $row 1
        puts $table [join $row \t]
      }
      dict set endpoints($site) $pin 1
      dict set union $pin 1
    }
  }
  set count($site) [expr {[info exists endpoints($site)] ? [dict size $endpoints($site)] : 0}]
}

# ----------------------------------------------------------------------------
# Endpoints still timed once every exception is applied
# ----------------------------------------------------------------------------

foreach entry $recorded {
  lassign $entry command site arguments
  if {$command ni {set_max_delay set_min_delay}} {
    $command {*}$arguments
  }
}
set timed {}
foreach end [find_timing_paths -path_delay max -group_path_count 10000000] {
  dict set timed [get_full_name [$end pin]] 1
}
close $table

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set sum 0
foreach entry $recorded {
  lassign $entry command site arguments
  puts [format "%-6s %-28s %-20s %6d" $mode $site $command $count($site)]
  incr sum $count($site)
}
puts [format "%-6s %-49s %6d" $mode "sum over exceptions" $sum]
puts [format "%-6s %-49s %6d" $mode "distinct excepted endpoints" [dict size $union]]
puts [format "%-6s %-49s %6d" $mode "timed endpoints" [dict size $timed]]
