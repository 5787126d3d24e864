# ============================================================================
# flk_stream_fix.tcl : release 1.2 ECO on release 1.1's routed partition
# ============================================================================

# A pair read must realign when its line-start flag and its place in the
# output line disagree. Release 1.1 computes
#   realign_d = read_ok_q2 & read_first_q2 & !even_start_q
# as nand2(read_first_q2, ok) into nor2(that, even_start_q), and release 1.2
# adds the other half:
#   realign_d = that | (ok & !read_first_q2 & even_start_q)
# with a nor2b (!read_first_q2 & even_start_q) and an a21o whose B1 takes
# the old term. The two cells go into free sites beside their fan-in, every
# other cell is held, and the release 1.1 gates keep their connections but
# for the realign flop's D pin. The script stops if the netlist around the
# realign register is not the one described here.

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

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

set added {}

# add_cell MASTER NAME {PIN NET ...} CELLS: the cell starts at the centre of
# the cells that it sits between, and eco_finish legalizes it with every
# other cell held
proc add_cell {master name connections cells} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  set x 0
  set y 0
  foreach cell $cells {
    set box [$cell getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $inst setLocation [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]
  $inst setPlacementStatus PLACED
  lappend ::added $name
  return $inst
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

eco_start

set realign     [register_cell u_line_buffer.realign]
set first_cell  [register_cell u_line_buffer.read_first_q2]
set flag_cell   [register_cell u_line_buffer.even_start_q]
set first       [net_at $first_cell Q]
set flag        [net_at $flag_cell Q]
set old_term [net_at $realign D]

# The release 1.1 term and its read-valid input
set nor  [driver $old_term sg13g2_nor2_1]
expect $nor B $flag
set nand [driver [net_at $nor A] sg13g2_nand2_1]
expect $nand A $first
set ok   [net_at $nand B]
puts "fix: realign term [$old_term getName] from [$nor getName] and [$nand getName], read valid [$ok getName]"

# A flagged pair off the first place of an output line
set late_net    [odb::dbNet_create $block fix_flag_late_net]
set realign_net [odb::dbNet_create $block fix_realign_net]
set late [add_cell sg13g2_nor2b_1 fix_flag_late [list A $first B_N $flag Y $late_net] \
  [list $first_cell $flag_cell $realign]]
[$realign findITerm D] disconnect
[$realign findITerm D] connect $realign_net
add_cell sg13g2_a21o_1 fix_realign [list A1 $ok A2 $late_net B1 $old_term X $realign_net] \
  [list $realign $nor $late]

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
