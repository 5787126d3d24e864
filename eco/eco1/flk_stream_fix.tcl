# ============================================================================
# flk_stream_fix.tcl : release 1.1 ECO on the routed partition
# ============================================================================

# A LINE or FRAME word lost at a full input queue must leave the next line's
# first pair without its line-start flag. The change of the RTL is patched
# into the routed netlist by hand: three flops and ten gates, each placed
# beside its fan-in, with every other cell held in place. The registers take
# the names that synthesis of the fixed RTL gives them.

set ::clock_tree_built 1
source flow/common/load.tcl
source flow/common/eco_route.tcl

set_routing_layers -signal $::env(FLK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(FLK_GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set stage [file tail $::env(OUT)]
read_spef $::env(IN_SPEF)
set block [ord::get_db_block]
set max_fanout 8

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc flop {register} {
  set name "[string map {[ \\[ ] \\]} $register]\$_DFF_PP0_"
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst "[string map {[ \\[ ] \\]} $register]\$_DFFE_PP0P_"]
  }
  if {$inst eq "NULL"} {
    error "fix: no register $register"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "fix: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The scan data load of a flop's output, which the new flop joins the chain at
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  error "fix: [$net getName] drives no scan input"
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set added {}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  return $net
}

proc connect {inst pin net} {
  if {[loads $net] >= $::max_fanout && $pin ni {Q X Y}} {
    error "fix: [$net getName] already drives $::max_fanout inputs"
  }
  [$inst findITerm $pin] connect $net
}

# new_cell MASTER NAME {PIN NET ...}: placed at the mean of the cells that
# share its data nets
proc new_cell {master name connections} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach {pin net} $connections {
    if {$pin in {CLK RESET_B SCE}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set status [[$iterm getInst] getPlacementStatus]
      if {$status ne "NONE" && $status ne "UNPLACED"} {
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  foreach {pin net} $connections {
    connect $inst $pin $net
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
  lappend ::added $name
  return $inst
}

# A new flop takes the clock, reset and scan enable of a flop next to it,
# and follows that flop on its scan chain. Where one of those nets has no
# free load, the nearest net of the same tree serves.
proc new_flop {register neighbour d_net} {
  set clock [free_net $neighbour CLK]
  set reset [free_net $neighbour RESET_B]
  set enable [free_net $neighbour SCE]
  set chain [scan_load [pin_net $neighbour Q]]
  set q_net [new_net $register]
  set name "[string map {[ \\[ ] \\]} $register]\$_DFF_PP0_"
  set inst [new_cell sg13g2_sdfrbpq_1 $name [list D $d_net CLK $clock RESET_B $reset SCE $enable \
    SCD [pin_net $neighbour Q] Q $q_net]]
  $chain disconnect
  $chain connect $q_net
  return $q_net
}

proc free_net {neighbour pin} {
  set own [pin_net $neighbour $pin]
  if {[loads $own] < $::max_fanout} {
    return $own
  }
  set root [tree_root $own]
  lassign [$neighbour getLocation] x0 y0
  set best ""
  set best_distance 1e12
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [loads $net] >= $::max_fanout} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin} {
        lappend sinks $iterm
      }
    }
    if {![llength $sinks] || [tree_root $net] ne $root} {
      continue
    }
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "fix: no net of [$own getName]'s tree with a free load"
  }
  return $best
}

# The net above a tree's buffers and inverters, which names the clock, reset
# or enable and any gate on the way, with the count of inversions
proc tree_root {net} {
  set inversions 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [pin_net $driver A]
  }
  return "[$net getName] [expr {$inversions % 2}]"
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

eco_start

# Input queue: a line-start word taken after a lost one carries the loss in
# the msa_first bit of its entry
set tag_mark  [pin_net [flop {in_tag_q[2]}] Q]
set tag_start [pin_net [flop {in_tag_q[3]}] Q]
set valid     [pin_net [flop in_valid_q] Q]
set overflow_flop [flop u_unpacker.queue_overflow]
set overflow  [pin_net $overflow_flop D]

set start_in  [new_net fix_start_in_net]
set lost_next [new_net fix_lost_next_net]
set entry_bit [new_net fix_entry_bit_net]
new_cell sg13g2_and2_1 fix_start_in [list A $valid B $tag_start X $start_in]
set lost [new_flop u_unpacker.lost_q $overflow_flop $lost_next]
new_cell sg13g2_mux2_1 fix_lost_next [list A0 $lost A1 $overflow S $start_in X $lost_next]

set moved {}
foreach iterm [$tag_mark getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
    lappend moved $iterm
  }
}
foreach iterm $moved {
  $iterm disconnect
  $iterm connect $entry_bit
}
new_cell sg13g2_mux2_1 fix_entry_bit [list A0 $tag_mark A1 $lost S $tag_start X $entry_bit]
puts "fix: [llength $moved] loads of [$tag_mark getName] moved to the entry bit"

# First pair of the line after a lost one
set start_flop [flop u_unpacker.wr_line_start]
set mark_net   [new_net fix_line_lost_next_net]
new_cell sg13g2_and2_1 fix_line_lost_next [list A [pin_net $start_flop D] \
  B [pin_net [flop {u_unpacker.queue_q[130]}] Q] X $mark_net]
set line_lost [new_flop u_unpacker.wr_line_lost $start_flop $mark_net]

# Line buffer: that pair is written without its flag unless it anchors a
# waiting read side
set buffer_start [flop u_line_buffer.wr_line_start_q]
set line_lost_q [new_flop u_line_buffer.wr_line_lost_q $buffer_start $line_lost]

set reading_n  [new_net fix_reading_n_net]
set waiting    [new_net fix_waiting_net]
set anchor_n   [new_net fix_anchor_n_net]
set keep       [new_net fix_keep_net]
new_cell sg13g2_inv_1 fix_reading_n [list A [pin_net [flop u_line_buffer.reading_q] Q] Y $reading_n]
new_cell sg13g2_or2_1 fix_waiting [list A $reading_n B [pin_net [flop u_regenerator.restart_q] Q] X $waiting]
new_cell sg13g2_nand3_1 fix_anchor_n [list A $waiting B [pin_net [flop u_line_buffer.wr_valid_q] Q] \
  C [pin_net [flop u_line_buffer.wr_frame_start_q] Q] Y $anchor_n]
new_cell sg13g2_nand2_1 fix_keep [list A $line_lost_q B $anchor_n Y $keep]

foreach bank {even odd} {
  set macro [$block findInst u_line_buffer.u_sram_$bank.u_macro]
  set pin [$macro findITerm "A_DIN\[31\]"]
  set flag [$pin getNet]
  set gated [new_net fix_flag_${bank}_net]
  $pin disconnect
  $pin connect $gated
  new_cell sg13g2_and2_2 fix_flag_$bank [list A $flag B $keep X $gated]
}

puts "fix: [llength $added] cells added: [join $added {, }]"
eco_finish $stage

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

check_antennas -report_file $::env(REPORTS)/${stage}_antenna.rpt
source flow/common/unrouted.tcl
source flow/common/report.tcl
source flow/common/save.tcl
write_verilog $::env(OUT).v
