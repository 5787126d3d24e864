# ============================================================================
# clock_tree.tcl : skew and insertion delay through the hierarchy
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

if {!$tree_built} {
  item FAIL "$corner skew and insertion" none "need a built clock tree"
  exit 1
}
set failed 0

set insertion_block $::env(CHECK_INSERTION_BLOCK)
set insertion_pin   $::env(CHECK_INSERTION_PIN)
set skew_partition  $::env(CHECK_SKEW_PARTITION)
set skew_hierarchy  $::env(CHECK_SKEW_HIERARCHY)

proc judge {name figure limit detail} {
  upvar failed failed
  if {$figure <= $limit} {
    item PASS $name [decimal $figure] "limit [decimal $limit], $detail"
  } else {
    item FAIL $name [decimal $figure] "limit [decimal $limit], $detail"
    set failed 1
  }
}

# Scheduled pins keep their offset and stay out of the skew
set scheduled {}
foreach row [offset_schedule $::env(CHECK_PLAN) $::env(CHECK_SCHEDULE_TITLE)] {
  lappend scheduled [lindex $row 0]
}

proc spread {times} {
  set sorted [lsort -real $times]
  expr {[lindex $sorted end] - [lindex $sorted 0]}
}

foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  set arrivals [dict create]
  set latest 0.0
  set latest_pin ""
  foreach pin [clock_sinks $clock] {
    set full [get_full_name $pin]
    set skip 0
    foreach pattern $scheduled {
      if {[string match $pattern $full]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set time [mid_arrival $pin]
    dict lappend arrivals [level_of $full] $time
    dict lappend arrivals all $time
    if {$time > $latest} {
      set latest $time
      set latest_pin $full
    }
  }
  if {![dict exists $arrivals all]} {
    continue
  }

  # From the block port, and across every level
  judge "$corner $name insertion from port ns" $latest $insertion_block $latest_pin
  judge "$corner $name skew through hierarchy ns" [spread [dict get $arrivals all]] $skew_hierarchy \
    "[llength [dict get $arrivals all]] flops"

  # Below each partition's clock pin
  foreach instance $instances {
    if {![dict exists $arrivals $instance]} {
      continue
    }
    set port ""
    foreach pin [get_pins $instance/*] {
      if {[get_property $pin direction] eq "input" && [lsearch -exact [get_property $pin clocks] $clock] >= 0} {
        set port $pin
      }
    }
    if {$port eq ""} {
      item FAIL "$corner $name $instance clock pin" none "no pin of $instance carries $name"
      set failed 1
      continue
    }
    set times [dict get $arrivals $instance]
    set below [expr {[lindex [lsort -real $times] end] - [mid_arrival $port]}]
    judge "$corner $name $instance insertion from pin ns" $below $insertion_pin [get_full_name $port]
    judge "$corner $name $instance skew ns" [spread $times] $skew_partition "[llength $times] flops"
  }
}

exit $failed
