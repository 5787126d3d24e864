# ============================================================================
# eco.tcl : clock offsets retuned on the routed layout
# ============================================================================

# The offsets are set on global routes, which read the top's long clock
# wires about 0.3 ns off their routed delay. Here each early group is
# measured on the extracted wires, and lag buffers ahead of its early
# buffer, or delay buffers on the registers' side of its tap, are added or
# taken out. A change is judged by the placement estimate of what it adds,
# counted from the routed figure, and each round is routed, extracted and
# measured again.

set ::clock_tree_built 1
source flow/common/load.tcl
source flow/common/clock_procs.tcl
source flow/common/eco_route.tcl

set_routing_layers -signal $::env(FLK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(FLK_GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set database [$block getDataBase]
set stage [file tail $::env(OUT)]
set tolerance $::env(FLK_ECO_TOLERANCE)
read_spef $::env(IN_SPEF)

# Early groups
# Each is the early buffer, the tap it hangs on and the macro pins it drives
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^early_clock_buffer_[0-9]+$} [$inst getName]]} {
    lappend groups [$inst getName]
  }
}
set groups [lsort $groups]

proc group_pins {name} {
  global block
  set pins {}
  foreach iterm [[[[$block findInst $name] findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# Tap of a group: the net ahead of its lag buffers, those of the global
# route's tune included, or of the early buffer
proc group_tap {name} {
  global block
  set inst [$block findInst $name]
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver [net_driver $net]
    if {$driver eq "" || ![string match ${name}_* [[$driver getInst] getName]]} {
      return $net
    }
    set inst [$driver getInst]
  }
}

# Offset against the mean of all the level's registers of the pins' clock,
# as the offset check reads it, since a tap may be a leaf of the tree
proc group_error {name} {
  set pins [group_pins $name]
  set pin [get_pins "[lindex $pins 0 0]/[lindex $pins 0 1]"]
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  expr {[register_mean $clock] - [pins_arrival $pins] - [group_offset $pins]}
}

proc group_lags {name} {
  global block
  set lags {}
  foreach inst [$block getInsts] {
    if {[string match ${name}_eco_lag_* [$inst getName]]} {
      lappend lags [$inst getName]
    }
  }
  return [lsort -dictionary $lags]
}

# One lag buffer more, straight ahead of the early buffer
proc lag_add {name} {
  global block database
  set early [$block findInst $name]
  set input [[$early findITerm A] getNet]
  set index [llength [group_lags $name]]
  while {[$block findInst ${name}_eco_lag_$index] ne "NULL"} {
    incr index
  }
  set lag [odb::dbInst_create $block [$database findMaster $::env(FLK_ECO_LAG_BUFFER)] ${name}_eco_lag_$index]
  set box [$early getBBox]
  $lag setLocation [$box xMin] [$box yMin]
  $lag setPlacementStatus PLACED
  set later [odb::dbNet_create $block ${name}_eco_lag_${index}_net]
  $later setSigType CLOCK
  [$lag findITerm A] connect $input
  [$lag findITerm X] connect $later
  [$early findITerm A] connect $later
  return $lag
}

# The lag buffer next to the early buffer taken out
proc lag_remove {name} {
  global block
  set early [$block findInst $name]
  set later [[$early findITerm A] getNet]
  set driver [net_driver $later]
  if {$driver eq "" || ![string match ${name}_* [[$driver getInst] getName]] || \
        [string match *_eco_feed_* [[$driver getInst] getName]]} {
    return 0
  }
  set lag [$driver getInst]
  set input [[$lag findITerm A] getNet]
  [$early findITerm A] connect $input
  odb::dbInst_destroy $lag
  odb::dbNet_destroy $later
  return 1
}

# An early buffer whose pins' slew exceeds ECO_FEED_SLEW in the routed
# timing is moved to the middle of its macro pins, fed from the tap through
# strong repeaters at most ECO_FEED_SPAN apart. Beside the tap it drove the
# FIFO's B_CLK pins over 2 mm of wire, 0.31 ns of slew here and 0.72 ns in
# the sign-off's extraction.
proc group_place {name} {
  global block database
  if {$::env(FLK_ECO_FEED_SPAN) <= 0} {
    return
  }
  set slew 0.0
  foreach pin [group_pins $name] {
    set slew [expr {max($slew, [get_property [get_pins "[lindex $pin 0]/[lindex $pin 1]"] slew_max])}]
  }
  if {$slew <= $::env(FLK_ECO_FEED_SLEW)} {
    return
  }
  set early [$block findInst $name]
  foreach inst [$block getInsts] {
    if {[string match ${name}_eco_feed_* [$inst getName]]} {
      return
    }
  }
  set x 0.0
  set y 0.0
  set pins [group_pins $name]
  foreach pin $pins {
    set box [[[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  lassign [net_source [group_tap $name]] x0 y0
  set span [expr {$::env(FLK_ECO_FEED_SPAN) * [$block getDbUnitsPerMicron]}]
  set count [expr {int(ceil(hypot($x - $x0, $y - $y0) / $span)) - 1}]
  $early setLocation [expr {int($x)}] [expr {int($y)}]
  for {set index 1} {$index <= $count} {incr index} {
    set feed [odb::dbInst_create $block [$database findMaster $::env(FLK_ECO_FEED_BUFFER)] ${name}_eco_feed_$index]
    set fraction [expr {double($index) / ($count + 1)}]
    $feed setLocation [expr {int($x0 + ($x - $x0) * $fraction)}] [expr {int($y0 + ($y - $y0) * $fraction)}]
    $feed setPlacementStatus PLACED
    set input [[$early findITerm A] getNet]
    set later [odb::dbNet_create $block ${name}_eco_feed_${index}_net]
    $later setSigType CLOCK
    [$feed findITerm A] connect $input
    [$feed findITerm X] connect $later
    [$early findITerm A] connect $later
  }
  puts "eco: $name moved to its pins' middle with $count repeaters"
}

# One delay buffer more on the registers' side of the tap, or one less,
# where the macro pins come too late and no lag buffer is left to take out
proc reg_add {name} {
  global block database
  set tap [group_tap $name]
  set chain {}
  set inst [$block findInst $name]
  while {1} {
    lappend chain [$inst getName]
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver eq "" || ![string match ${name}_* [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
  }
  set index 0
  while {[$block findInst ${name}_eco_reg_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block [$database findMaster $::env(FLK_ECO_LAG_BUFFER)] ${name}_eco_reg_$index]
  lassign [net_source $tap] x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set later [odb::dbNet_create $block ${name}_eco_reg_${index}_net]
  $later setSigType CLOCK
  foreach iterm [$tap getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ni $chain} {
      $iterm connect $later
    }
  }
  [$buffer findITerm A] connect $tap
  [$buffer findITerm X] connect $later
}

proc reg_remove {name} {
  global block
  foreach iterm [[group_tap $name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match ${name}_eco_reg_* [$inst getName]]} {
      continue
    }
    set tap [$iterm getNet]
    set later [[$inst findITerm X] getNet]
    foreach load [$later getITerms] {
      if {![$load isOutputSignal]} {
        $load connect $tap
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $later
    return 1
  }
  return 0
}

# Placement estimate of a group's error, counted from its routed figure
proc model_error {name} {
  estimate_parasitics -placement
  expr {[group_error $name] + [dict get $::eco_bias $name]}
}

# Steps of one lag buffer until the error changes sign or grows; the last
# lag buffer is then sized for the finer step
# The early buffer drives the macros at the strongest size, which the
# global route's tune may have taken down, and the lag buffers give the
# delay.
proc tune_group {name} {
  global block database
  set early [$block findInst $name]
  $early swapMaster [$database findMaster [lindex $::env(FLK_EARLY_CLOCK_BUFFER) end]]
  group_place $name
  set error [model_error $name]
  set changes 0
  for {set round 0} {$round < $::env(FLK_ECO_MAX_LAGS)} {incr round} {
    if {abs($error) <= $::env(FLK_ECO_AIM)} {
      break
    }
    if {$error > 0} {
      if {[reg_remove $name]} {
        set undo reg_add
      } else {
        lag_add $name
        set undo lag_remove
      }
    } elseif {[lag_remove $name]} {
      set undo lag_add
    } elseif {$::env(FLK_ECO_REG_DELAY) && ![is_block_group [group_pins $name]]} {
      reg_add $name
      set undo reg_remove
    } else {
      break
    }
    set last $error
    set error [model_error $name]
    incr changes
    if {abs($error) > abs($last)} {
      $undo $name
      incr changes -1
      set error [model_error $name]
      break
    }
    if {($error < 0) != ($last < 0)} {
      break
    }
  }

  # Finer steps: the size of the last lag buffer
  set sizes {}
  foreach lag [lrange [group_lags $name] end end] {
    lappend sizes $lag $::env(FLK_ECO_LAG_SIZES)
  }
  foreach {inst types} $sizes {
    set cell [$block findInst $inst]
    set best [[$cell getMaster] getName]
    set best_error $error
    foreach type $types {
      $cell swapMaster [$database findMaster $type]
      set trial [model_error $name]
      if {abs($trial) < abs($best_error)} {
        set best $type
        set best_error $trial
      }
    }
    $cell swapMaster [$database findMaster $best]
    set error $best_error
  }
  return [list $changes $error]
}

# Rounds of tune, route and extraction
set tune_report [open $::env(REPORTS)/$stage.tune w]
puts $tune_report [format "%-24s %5s %10s %8s %8s %10s" group round routed_ns lags changes model_ns]
set errors {}
foreach name $groups {
  dict set errors $name [group_error $name]
}
for {set round 0} {$round < $::env(FLK_ECO_ROUNDS)} {incr round} {
  set pending {}
  dict for {name error} $errors {
    puts "eco: round $round $name routed error [format %+.3f $error]"
    set master [[[ord::get_db_block] findInst $name] getMaster]
    if {abs($error) > $tolerance || [$master getName] ne [lindex $::env(FLK_EARLY_CLOCK_BUFFER) end]} {
      lappend pending $name
    }
  }
  if {![llength $pending]} {
    break
  }

  # Model counted from the routed figures
  estimate_parasitics -placement
  set ::eco_bias {}
  foreach name $pending {
    dict set ::eco_bias $name [expr {[dict get $errors $name] - [group_error $name]}]
  }

  eco_start
  foreach name $pending {
    lassign [tune_group $name] changes model
    puts $tune_report [format "%-24s %5d %10.3f %8d %8d %10.3f" $name $round \
      [expr {[dict get $errors $name] + [group_offset [group_pins $name]]}] [llength [group_lags $name]] \
      $changes [expr {$model + [group_offset [group_pins $name]]}]]
  }
  set changed [eco_finish $stage]
  foreach name $groups {
    dict set errors $name [group_error $name]
  }
  if {!$changed} {
    break
  }
}
dict for {name error} $errors {
  puts $tune_report [format "%-24s %5s %10.3f %8d" $name final [expr {$error + [group_offset [group_pins $name]]}] \
    [llength [group_lags $name]]]
}
close $tune_report

# Balanced clocks, after the offsets
if {[info exists ::env(FLK_ECO_BALANCE)] && $::env(FLK_ECO_BALANCE) ne ""} {
  source flow/common/eco_balance.tcl
}

eco_pass $stage
source flow/common/save.tcl
