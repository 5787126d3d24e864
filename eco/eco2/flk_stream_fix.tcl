# ============================================================================
# flk_stream_fix.tcl : release 1.2 ECO on release 1.1's routed partition
# ============================================================================

# A pair read must realign when it is not where the output line expects
# it. Release 1.1 computes
#   realign_d = read_ok_q2 & read_first_q2 & !even_start_q
# as nand2(read_first_q2, ok) into nor2(that, even_start_q). Release 1.2
# stores the line starts that lost their flag in the odd bank's bit 31,
#   line_mark = wr_line_start_q & !line_flag
# captures it beside the even bank's flag, and adds the other terms:
#   realign_d = that | ok & (!read_first_q2 & even_start_q | odd_mark_q)
# The five cells go into free sites beside the cells they join, every
# other cell is held, and the script stops if the netlist around the line
# flag and the realign register is not the one described here.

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

# ----------------------------------------------------------------------------
# Netlist queries, each of which stops on a netlist other than expected
# ----------------------------------------------------------------------------

# The scan flop that synthesis made of a register
proc register_cell {register} {
  set inst [$::block findInst "${register}\$_DFF_PP0_"]
  if {$inst eq "NULL"} {
    error "fix: no register $register"
  }
  return $inst
}

proc net_at {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "fix: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# The one cell that drives a net, which must be of the given master
proc driver {net master} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1 || [[[lindex $found 0] getMaster] getName] ne $master} {
    error "fix: [$net getName] is not driven by one $master"
  }
  return [lindex $found 0]
}

proc expect {inst pin net} {
  if {[net_at $inst $pin] ne $net} {
    error "fix: [$inst getName]/$pin is not on [$net getName]"
  }
}

# The capture flop nearest a macro pin whose clock, reset and scan enable
# nets can each take one more load
proc capture_neighbour {pin pattern} {
  set box [$pin getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e12
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set full 0
    foreach control {CLK RESET_B SCE} {
      set count 0
      foreach iterm [[net_at $inst $control] getITerms] {
        if {[$iterm isInputSignal]} {
          incr count
        }
      }
      if {$count >= $::max_fanout} {
        set full 1
      }
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {!$full && $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "fix: no flop of $pattern with free clock, reset and enable loads"
  }
  return $best
}

# The scan input that a flop's output drives
proc chain_load {inst} {
  foreach iterm [[net_at $inst Q] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  error "fix: [$inst getName] drives no scan input"
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

set max_fanout 8

set added {}

# add_cell MASTER NAME {PIN NET ...} PLACES: the cell starts at the centre of
# the cells or pins that it sits between, and eco_finish legalizes it with
# every other cell held
proc add_cell {master name connections places} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  set x 0
  set y 0
  foreach place $places {
    set box [$place getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
  $inst setPlacementStatus PLACED
  lappend ::added $name
  return $inst
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

eco_start

# Line starts stored without their flag, in the odd bank's bit 31
set odd_macro  [$block findInst u_line_buffer.u_sram_odd.u_macro]
set odd_in     [$odd_macro findITerm "A_DIN\[31\]"]
set flag_odd   [$odd_in getNet]
set start_cell [register_cell u_line_buffer.wr_line_start_q]
set start      [net_at $start_cell Q]
driver $flag_odd sg13g2_and2_2
set mark_net [odb::dbNet_create $block fix_mark_net]
$odd_in disconnect
$odd_in connect $mark_net
add_cell sg13g2_nor2b_1 fix_mark [list A $flag_odd B_N $start Y $mark_net] \
  [list [driver $flag_odd sg13g2_and2_2] $odd_in $odd_in]

# Their capture beside the even bank's flag, on the chain after a capture
# flop of the odd bank
set odd_out   [$odd_macro findITerm "B_DOUT\[31\]"]
set dout      [$odd_out getNet]
if {$dout eq "NULL"} {
  set dout [odb::dbNet_create $block fix_odd_dout_net]
  $odd_out connect $dout
}
set neighbour [capture_neighbour $odd_out {u_line_buffer.odd_pixel_q*}]
set chain     [chain_load $neighbour]
set mark_q    [odb::dbNet_create $block u_line_buffer.odd_mark_q]
set mark_cell [add_cell sg13g2_sdfrbpq_1 "u_line_buffer.odd_mark_q\$_DFF_PP0_" \
  [list D $dout CLK [net_at $neighbour CLK] RESET_B [net_at $neighbour RESET_B] \
    SCE [net_at $neighbour SCE] SCD [net_at $neighbour Q] Q $mark_q] \
  [list $neighbour $odd_out $odd_out]]
$chain disconnect
$chain connect $mark_q
puts "fix: odd_mark_q follows [$neighbour getName] on its scan chain"

# Realign register
set realign     [register_cell u_line_buffer.realign]
set first_cell  [register_cell u_line_buffer.read_first_q2]
set flag_cell   [register_cell u_line_buffer.even_start_q]
set first       [net_at $first_cell Q]
set flag        [net_at $flag_cell Q]
set old_term    [net_at $realign D]

# The release 1.1 term and its read-valid input
set nor  [driver $old_term sg13g2_nor2_1]
expect $nor B $flag
set nand [driver [net_at $nor A] sg13g2_nand2_1]
expect $nand A $first
set ok   [net_at $nand B]
puts "fix: realign term [$old_term getName] from [$nor getName] and [$nand getName], read valid [$ok getName]"

# A line start read off the first place of an output line
set late_net    [odb::dbNet_create $block fix_flag_late_net]
set off_net     [odb::dbNet_create $block fix_off_place_net]
set realign_net [odb::dbNet_create $block fix_realign_net]
set late [add_cell sg13g2_nor2b_1 fix_flag_late [list A $first B_N $flag Y $late_net] \
  [list $first_cell $flag_cell $realign]]
set off [add_cell sg13g2_or2_1 fix_off_place [list A $late_net B $mark_q X $off_net] \
  [list $late $mark_cell $realign]]
[$realign findITerm D] disconnect
[$realign findITerm D] connect $realign_net
add_cell sg13g2_a21o_1 fix_realign [list A1 $ok A2 $off_net B1 $old_term X $realign_net] \
  [list $realign $nor $off]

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
