# ============================================================================
# clock_tune.tcl : scheduled offsets and balanced clocks on global routes
# ============================================================================

# The placement estimate prices the long wire to the macros and the clock
# trunks far above their routed values (0.47 ns against 0.22 ns at the
# partition's macros), so the offsets of the tree stage and the balance of
# aclk are set again here on the global routes. Root buffers are added
# behind a tap or taken out until each figure is within CLOCK_TUNE_TOLERANCE.
# Where the global routes read an offset nearer its target than the routed
# layout does, CLOCK_TUNE_BIAS aims the offset that much lower.

source flow/common/clock_procs.tcl

set block [ord::get_db_block]
set database [$block getDataBase]
set tune_report [open $::env(REPORTS)/[file tail $::env(OUT)].tune w]
puts $tune_report [format "%-28s %-28s %8s %10s %10s" group tap changes figure_ns target_ns]
# Balanced clocks give their difference to the reference as the figure

# Loads of a net behind a new buffer, except the named instance
proc delay_behind {net keep name} {
  global block database
  set buffer [odb::dbInst_create $block [$database findMaster $::env(FLK_CLOCK_TUNE_BUFFER)] $name]
  set source [net_source $net]
  $buffer setLocation [expr {int([lindex $source 0])}] [expr {int([lindex $source 1])}]
  $buffer setPlacementStatus PLACED
  set later [odb::dbNet_create $block ${name}_net]
  $later setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne $keep} {
      $iterm connect $later
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $later
  return $buffer
}

# A delay buffer of this flow straight behind the net, taken out
proc remove_delay {net} {
  global block
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match {*_delay_*} [$inst getName]]} {
      continue
    }
    set later [[$inst findITerm X] getNet]
    foreach load [$later getITerms] {
      if {![$load isOutputSignal]} {
        $load connect $net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $later
    return 1
  }
  return 0
}

proc tune_estimate {} {
  estimate_parasitics -global_routing
}

# A tap that drives a partition pin's early buffer keeps its root buffers:
# taking one out makes the registers earlier and the partition's pin late,
# which its tune, with lag buffers only, cannot mend
proc tap_feeds_partition {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^early_clock_buffer_[0-9]+$} [$inst getName]]} {
      continue
    }
    foreach load [[[$inst findITerm X] getNet] getITerms] {
      if {![$load isOutputSignal] && [is_partition [[$load getInst] getMaster]]} {
        return 1
      }
    }
  }
  return 0
}

# One root buffer more (direction -1) or less (+1) behind a tap, as the
# early group's or balanced clock's action; returns the undo action. Where
# no root buffer is left to take out, an early group's buffer is driven
# through one more buffer instead.
proc tune_step {direction tap keep name} {
  global block database
  if {$direction < 0} {
    delay_behind $tap $keep $name
    return [list remove $tap]
  }
  if {![tap_feeds_partition $tap] && [remove_delay $tap]} {
    return [list add $tap $keep ${name}_back]
  }
  if {$keep eq ""} {
    return ""
  }
  set early [$block findInst $keep]
  set input [[$early findITerm A] getNet]
  set lag [odb::dbInst_create $block [$database findMaster $::env(FLK_CLOCK_TUNE_BUFFER)] ${name}_lag]
  set box [$early getBBox]
  $lag setLocation [$box xMin] [$box yMin]
  $lag setPlacementStatus PLACED
  set later [odb::dbNet_create $block ${name}_lag_net]
  $later setSigType CLOCK
  [$lag findITerm A] connect $input
  [$lag findITerm X] connect $later
  [$early findITerm A] connect $later
  return [list unlag $keep $input]
}

proc tune_undo {action} {
  global block
  switch [lindex $action 0] {
    remove {
      remove_delay [lindex $action 1]
    }
    add {
      delay_behind {*}[lrange $action 1 end]
    }
    unlag {
      set early [$block findInst [lindex $action 1]]
      set later [[$early findITerm A] getNet]
      set lag [[net_driver $later] getInst]
      [$early findITerm A] connect [lindex $action 2]
      odb::dbInst_destroy $lag
      odb::dbNet_destroy $later
    }
  }
}

# Rounds of one figure: measure is a script giving figure - target. A step
# that makes the error larger is taken back, and a change of sign ends the
# rounds, so the figure ends within half a buffer of its target.
proc tune_rounds {label measure tap keep prefix} {
  set changes 0
  set last ""
  set error [uplevel #0 $measure]
  for {set round 0} {$round < $::env(FLK_CLOCK_TUNE_ROUNDS)} {incr round} {
    puts "clock_tune: $label error [format %+.3f $error]"
    if {abs($error) <= $::env(FLK_CLOCK_TUNE_TOLERANCE)} {
      break
    }
    set direction [expr {$error < 0 ? -1 : 1}]
    set undo [tune_step $direction $tap $keep ${prefix}_delay_tune_$round]
    if {$undo eq ""} {
      break
    }
    incr changes
    set last $error
    set error [uplevel #0 $measure]
    if {abs($error) > abs($last)} {
      tune_undo $undo
      incr changes -1
      set error [uplevel #0 $measure]
      break
    }
    if {($error < 0) != ($last < 0)} {
      break
    }
  }
  puts "clock_tune: $label error [format %+.3f $error] after $changes changes"
  return [list $changes $error]
}

# Early macro clocks
# Root buffers behind the tap, past the early buffer, move the registers
set early {}
foreach inst [$block getInsts] {
  if {[regexp {^early_clock_buffer_[0-9]+$} [$inst getName]]} {
    lappend early [$inst getName]
  }
}
foreach name $early {
  set buffer [$block findInst $name]
  set pins {}
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  set tap [[$buffer findITerm A] getNet]

  # A partition's pin is left to the routed ECO, which moves only the pin:
  # root buffers here would move the registers that the SRAM groups count
  # from
  if {[is_block_group $pins]} {
    puts "clock_tune: $name drives a partition's clock pin, left to the routed ECO"
    continue
  }

  # A tap behind which the walk finds no register is left to the routed ECO
  lassign [tree_walk $tap $name] nets sinks
  if {![llength $sinks]} {
    puts "clock_tune: $name has no registers behind [$tap getName], left to the routed ECO"
    continue
  }
  set ::tune_tap $tap
  set ::tune_name $name
  set ::tune_pins $pins
  set measure {
    tune_estimate
    lassign [tree_walk $::tune_tap $::tune_name] nets sinks
    expr {[mean_arrival $sinks] - [pins_arrival $::tune_pins] - $::env(FLK_EARLY_CLOCK_OFFSET) \
      + $::env(FLK_CLOCK_TUNE_BIAS)}
  }
  lassign [tune_rounds $name $measure $tap $name $name] changes error

  # Finer steps than a root buffer: the early buffer's size
  set best [[$buffer getMaster] getName]
  set best_error $error
  foreach type $::env(FLK_EARLY_CLOCK_BUFFER) {
    $buffer swapMaster [$database findMaster $type]
    set trial [uplevel #0 $measure]
    if {abs($trial) < abs($best_error)} {
      set best $type
      set best_error $trial
    }
  }
  $buffer swapMaster [$database findMaster $best]
  set error $best_error
  puts "clock_tune: $name sized $best, error [format %+.3f $error]"
  puts $tune_report [format "%-28s %-28s %8d %10.3f %10.3f" $name [$tap getName] $changes \
    [expr {$error + $::env(FLK_EARLY_CLOCK_OFFSET) - $::env(FLK_CLOCK_TUNE_BIAS)}] \
    [expr {$::env(FLK_EARLY_CLOCK_OFFSET) - $::env(FLK_CLOCK_TUNE_BIAS)}]]
}

# Balanced clocks
foreach {clock reference pattern driver} $::env(FLK_CTS_BALANCE) {
  set tap [[[$block findInst $driver] findITerm X] getNet]
  set ::tune_clock $clock
  set ::tune_reference $reference
  set ::tune_pattern $pattern
  set measure {
    tune_estimate
    expr {[register_mean $::tune_clock] - [register_mean $::tune_reference $::tune_pattern]}
  }
  lassign [tune_rounds $clock $measure $tap "" balance_$clock] changes error
  puts $tune_report [format "%-28s %-28s %8d %10.3f %10.3f" $clock [$tap getName] $changes $error 0.0]
}
close $tune_report
