# ============================================================================
# early_clock.tcl : macro clock pins joined to an earlier tree node
# ============================================================================

# Expects early_pins ({instance pin net group} of each disconnected pin),
# block, dbu and the procs of clock_procs.tcl. Pins of one group share an
# early buffer; each group's offset is its pins' (pin_offset). A partition's
# pin is hung BLOCK_EARLY_BIAS earlier still, since only lag buffers tune
# it later on. Writes the chosen nodes and the offsets
# held to reports/<stage>.offsets.

set database [$block getDataBase]
set offset_report [open $::env(REPORTS)/[file tail $::env(OUT)].offsets w]
puts $offset_report [format "%-40s %-6s %-28s %9s %9s %9s" instance pin node register_ns pin_ns offset_ns]

# Best node for the early buffer: {net place type arrival}
# Nodes are ranked by their own arrival, and the ten nearest are timed with
# the buffer beside the macros and beside the node, in each size.
proc best_node {buffer nets target pins centre} {
  global block database
  set ranked {}
  foreach net $nets {
    # Another group's early node or lag buffers are no node of the tree:
    # a pin hung there moves whenever that group is tuned
    if {[regexp {^early_clock_[0-9]+$|_lag_} [$net getName]]} {
      continue
    }
    set arrival [net_arrival $net]
    if {$arrival ne "" && $arrival < $target} {
      lappend ranked [list [expr {abs($target - $arrival - $::env(FLK_EARLY_CLOCK_STEP))}] $net]
    }
  }
  set best ""
  set best_error 1e9
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 9] {
    set net [lindex $entry 1]
    foreach place [list $centre [net_source $net]] {
      foreach type $::env(FLK_EARLY_CLOCK_BUFFER) {
        $buffer swapMaster [$database findMaster $type]
        $buffer setLocation [expr {int([lindex $place 0])}] [expr {int([lindex $place 1])}]
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        set arrival [pins_arrival $pins]
        [$buffer findITerm A] disconnect
        if {$arrival eq ""} {
          continue
        }
        set error [expr {abs($arrival - $target)}]
        if {$error < $best_error} {
          set best [list $net $place $type $arrival]
          set best_error $error
        }
      }
    }
  }
  return $best
}

# Pins by their group, with the group's former net
set groups {}
foreach entry $early_pins {
  dict lappend groups [lindex $entry 3] [lrange $entry 0 1]
}

set index 0
set placed {}
dict for {group pins} $groups {
  set net_name [lindex $group 0]
  set root [$block findNet $net_name]
  set offset_target [group_offset $pins]
  if {[is_block_group $pins]} {
    set offset_target [expr {$offset_target + $::env(FLK_BLOCK_EARLY_BIAS)}]
  }

  # Centre of the macro clock pins, less a row gap below them
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
  }
  set centre [list $x [expr {$y - 20 * $dbu}]]

  # Driver of the new node
  set buffer [odb::dbInst_create $block [$database findMaster [lindex $::env(FLK_EARLY_CLOCK_BUFFER) 0]] \
    early_clock_buffer_$index]
  $buffer setPlacementStatus PLACED
  set node [odb::dbNet_create $block early_clock_$index]
  $node setSigType CLOCK
  [$buffer findITerm X] connect $node
  foreach pin $pins {
    [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] connect $node
  }

  # Root delay
  # Where even the root is too late for the offset, buffers go between the
  # root and the registers' tree, beside the source, so that the registers
  # come later and the macros keep the root's arrival.
  for {set delay 0} {1} {incr delay} {
    lassign [tree_walk $root [$buffer getName]] nets sinks
    if {![llength $sinks]} {
      error "early_clock: no registers below $net_name"
    }
    set mean [mean_arrival $sinks]
    set best [best_node $buffer $nets [expr {$mean - $offset_target}] $pins $centre]
    if {$best ne ""} {
      set offset [expr {$mean - [lindex $best 3]}]
      puts "early_clock: $net_name root delay $delay, offset [format %.3f $offset] from [[lindex $best 0] getName]"
      if {$offset >= $offset_target - $::env(FLK_EARLY_CLOCK_TOLERANCE) || $delay >= $::env(FLK_EARLY_CLOCK_ROOT_DELAY)} {
        break
      }
    } elseif {$delay >= $::env(FLK_EARLY_CLOCK_ROOT_DELAY)} {
      error "early_clock: no tree node times the pins of $net_name"
    } else {
      # Every node, the root included, arrives after the aim: delay the
      # registers as for a root that is too late
      puts "early_clock: $net_name root delay $delay, no node ahead of [format %.3f [expr {$mean - $offset_target}]]"
    }
    set delay_buffer [odb::dbInst_create $block [$database findMaster $::env(FLK_EARLY_CLOCK_ROOT_BUFFER)] \
      early_clock_${index}_delay_$delay]
    set source [net_source $root]
    $delay_buffer setLocation [expr {int([lindex $source 0])}] [expr {int([lindex $source 1])}]
    $delay_buffer setPlacementStatus PLACED
    set later [odb::dbNet_create $block early_clock_${index}_delay_${delay}_net]
    $later setSigType CLOCK
    foreach iterm [$root getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne [$buffer getName]} {
        $iterm connect $later
      }
    }
    [$delay_buffer findITerm A] connect $root
    [$delay_buffer findITerm X] connect $later
  }

  lassign $best best place type
  $buffer swapMaster [$database findMaster $type]
  $buffer setLocation [expr {int([lindex $place 0])}] [expr {int([lindex $place 1])}]
  [$buffer findITerm A] connect $best
  estimate_parasitics -placement

  lappend placed [list [$buffer getName] $pins [$best getName]]
  incr index
}

# Partition pins, once every group hangs on the tree
# The later groups' early buffers load the tree's nets and make the
# registers later, which left the first partition's pin 0.5 ns earlier
# than aimed. Each partition's group is measured against the mean of all
# the level's registers of its clock and, while it leads by more than the
# tolerance, driven through one more lag buffer, which the routed ECO may
# take out again.
estimate_parasitics -placement
foreach entry $placed {
  lassign $entry name pins
  if {![is_block_group $pins]} {
    continue
  }
  set early [$block findInst $name]
  set clock [get_name [lindex [get_property [get_pins "[lindex $pins 0 0]/[lindex $pins 0 1]"] clocks] 0]]
  set target [expr {[group_offset $pins] + $::env(FLK_BLOCK_EARLY_BIAS)}]
  for {set lag 0} {$lag < $::env(FLK_EARLY_CLOCK_ROOT_DELAY)} {incr lag} {
    set error [expr {[register_mean $clock] - [pins_arrival $pins] - $target}]
    puts "early_clock: $name lag $lag, error [format %+.3f $error]"
    if {$error <= $::env(FLK_EARLY_CLOCK_TOLERANCE)} {
      break
    }
    set buffer [odb::dbInst_create $block [$database findMaster $::env(FLK_EARLY_CLOCK_ROOT_BUFFER)] ${name}_cts_lag_$lag]
    set box [$early getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set later [odb::dbNet_create $block ${name}_cts_lag_${lag}_net]
    $later setSigType CLOCK
    [$buffer findITerm A] connect [[$early findITerm A] getNet]
    [$buffer findITerm X] connect $later
    [$early findITerm A] connect $later
    estimate_parasitics -placement
  }
}

# Offsets against the mean of all the level's registers of each pin's clock
foreach entry $placed {
  lassign $entry name pins node
  foreach pin $pins {
    set full "[lindex $pin 0]/[lindex $pin 1]"
    set clock [get_name [lindex [get_property [get_pins $full] clocks] 0]]
    set mean [register_mean $clock]
    set arrival [clock_arrival $full]
    puts $offset_report [format "%-40s %-6s %-28s %9.3f %9.3f %9.3f" [lindex $pin 0] [lindex $pin 1] \
      $node $mean $arrival [expr {$mean - $arrival}]]
  }
}
close $offset_report
