# ============================================================================
# clock_offsets.tcl : scheduled clock offsets in routed timing
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

if {!$tree_built} {
  item FAIL "$corner offset schedule" none "need a built clock tree"
  exit 1
}
set failed 0
set tolerance $::env(CHECK_OFFSET_TOLERANCE)

# The schedule gives each offset at the slow corner. At the fast corner
# the same node gives a smaller offset, which is printed but not judged.
set judged [expr {$corner eq $::env(CHECK_SCHEDULE_CORNER)}]

# Mean arrival at each level's flops, by clock and level copy
set means [dict create]
proc mean_arrival {clock level} {
  upvar means means
  if {![dict exists $means $clock $level]} {
    set sum 0.0
    set count 0
    foreach pin [clock_sinks $clock] {
      if {[level_of [get_full_name $pin]] eq $level} {
        set sum [expr {$sum + [mid_arrival $pin]}]
        incr count
      }
    }
    if {$count == 0} {
      error "no $clock flop in $level"
    }
    dict set means $clock $level [expr {$sum / $count}]
  }
  dict get $means $clock $level
}

set register_clock_pins [all_registers -clock_pins]
foreach row [offset_schedule $::env(CHECK_PLAN) $::env(CHECK_SCHEDULE_TITLE)] {
  lassign $row pattern clock reference offset
  set pins {}
  foreach pin $register_clock_pins {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    item FAIL "$corner $pattern" none "matches no pin"
    set failed 1
    continue
  }
  foreach pin $pins {
    set full [get_full_name $pin]
    set level [level_of $full]
    if {($reference eq "top") != ($level eq "top")} {
      item FAIL "$corner $full" none "lies outside the $reference level"
      set failed 1
      continue
    }
    set measured [expr {[mid_arrival $pin] - [mean_arrival $clock $level]}]
    set detail "scheduled [decimal $offset] against the mean of $level $clock flops"
    if {!$judged} {
      item NOTE "$corner $full" [decimal $measured] $detail
    } elseif {abs($measured - $offset) <= $tolerance} {
      item PASS "$corner $full" [decimal $measured] "$detail, within [decimal $tolerance]"
    } else {
      item FAIL "$corner $full" [decimal $measured] "$detail, off by more than [decimal $tolerance]"
      set failed 1
    }
  }
}

exit $failed
