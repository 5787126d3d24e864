# ============================================================================
# eco_balance.tcl : balanced clocks set again on the routed layout
# ============================================================================

# The offsets' repeaters load the core_clk trunk and make its registers
# later than the global routes had them, so each entry of ECO_BALANCE
# (clock, reference, pattern, driver) is measured here on the extracted
# wires. Delay buffers behind the clock's mux are added, or those of the
# tree stage taken out, until the clock's mean register arrival leads the
# reference's by ECO_BALANCE_OFFSET, within ECO_BALANCE_TOLERANCE. The mux
# passes scan_clk too, so shift is delayed alike, but it keeps the
# difference of scan_clk's arrival at the two muxes (0.21 ns at the slow
# corner, aclk's mux first).

proc balance_error {clock reference pattern} {
  expr {[register_mean $clock] - [register_mean $reference $pattern] + $::env(FLK_ECO_BALANCE_OFFSET)}
}

# The delay buffer straight behind the driver, or ""
proc balance_first {clock net} {
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![$iterm isOutputSignal] && ([string match balance_${clock}_delay_* $name] || \
          [string match eco_balance_${clock}_* $name])} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc balance_add {clock net driver} {
  global block database
  set index 0
  while {[$block findInst eco_balance_${clock}_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block [$database findMaster $::env(FLK_BALANCE_BUFFER)] \
    eco_balance_${clock}_$index]
  set box [[$block findInst $driver] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set later [odb::dbNet_create $block eco_balance_${clock}_${index}_net]
  $later setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm connect $later
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $later
  return 1
}

proc balance_remove {clock net driver} {
  set buffer [balance_first $clock $net]
  if {$buffer eq ""} {
    return 0
  }
  set later [[$buffer findITerm X] getNet]
  foreach iterm [$later getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $later
  return 1
}

proc balance_count {clock} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match balance_${clock}_delay_* [$inst getName]] || \
          [string match eco_balance_${clock}_* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

set balance_report [open $::env(REPORTS)/$stage.balance w]
puts $balance_report [format "%-10s %-10s %6s %10s %8s %8s %10s" clock reference round error_ns buffers changes model_ns]
foreach {clock reference pattern driver} $::env(FLK_ECO_BALANCE) {
  set net [[[$block findInst $driver] findITerm X] getNet]
  for {set round 0} {$round < $::env(FLK_ECO_ROUNDS)} {incr round} {
    set error [balance_error $clock $reference $pattern]
    puts "eco_balance: round $round $clock against $reference routed error [format %+.3f $error]"
    if {abs($error) <= $::env(FLK_ECO_BALANCE_TOLERANCE)} {
      break
    }

    # Model counted from the routed figure
    estimate_parasitics -placement
    set bias [expr {$error - [balance_error $clock $reference $pattern]}]
    set model $error

    # Whole buffers until the error changes sign or grows
    eco_start
    set changes 0
    while {$changes < $::env(FLK_BALANCE_MAX_BUFFERS)} {
      if {$model < 0} {
        balance_add $clock $net $driver
        set undo balance_remove
      } elseif {[balance_remove $clock $net $driver]} {
        set undo balance_add
      } else {
        break
      }
      incr changes
      set last $model
      estimate_parasitics -placement
      set model [expr {[balance_error $clock $reference $pattern] + $bias}]
      if {abs($model) > abs($last)} {
        $undo $clock $net $driver
        incr changes -1
        set model $last
        break
      }
      if {abs($model) <= $::env(FLK_ECO_AIM) || ($model < 0) != ($last < 0)} {
        break
      }
    }

    # Finer steps: the size of the buffer behind the driver
    set first [balance_first $clock $net]
    if {$first ne ""} {
      set best [[$first getMaster] getName]
      foreach type $::env(FLK_ECO_LAG_SIZES) {
        $first swapMaster [$database findMaster $type]
        estimate_parasitics -placement
        set trial [expr {[balance_error $clock $reference $pattern] + $bias}]
        if {abs($trial) < abs($model)} {
          set best $type
          set model $trial
        }
      }
      $first swapMaster [$database findMaster $best]
    }
    puts $balance_report [format "%-10s %-10s %6d %10.3f %8d %8d %10.3f" $clock $reference $round $error \
      [balance_count $clock] $changes $model]
    eco_finish $stage
  }
  puts $balance_report [format "%-10s %-10s %6s %10.3f %8d" $clock $reference final \
    [balance_error $clock $reference $pattern] [balance_count $clock]]
}
close $balance_report
