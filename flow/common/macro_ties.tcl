# ============================================================================
# macro_ties.tcl : shared tie cells for the macros' constant pins
# ============================================================================
# Sourced by place.tcl before the first placement, with the macros fixed.
# Repair gives every constant macro pin a tie cell of its own, 256 for each
# SRAM. Each tie cell here drives up to MACRO_TIE_FANOUT neighbouring pins
# of one macro instead, stands outside the edge that holds them, and is
# dont_touch with its net, so that no repair splits the group again.
#
# Settings (FLK_ prefixed in the environment):
#   MACRO_TIE_FANOUT  macro pins of one tie cell

set tie_block [ord::get_db_block]
set tie_fanout $::env(FLK_MACRO_TIE_FANOUT)
set tie_row_h [[[lindex [$tie_block getRows] 0] getSite] getHeight]

# Constant pins of each macro
array unset tie_groups
set tie_drivers {}
foreach inst [$tie_block getInsts] {
  set master [$inst getMaster]
  if {![string match "sg13g2_tie*" [$master getName]]} { continue }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    set macro_loads 0
    foreach load [$net getITerms] {
      set macro [$load getInst]
      if {[[$macro getMaster] getType] ne "BLOCK"} { continue }
      set box [$load getBBox]
      set outline [$macro getBBox]
      set gap [expr {2 * $tie_row_h}]
      if {[$box yMin] <= [$outline yMin]} {
        set edge [list y [expr {[$outline yMin] - $gap}]]
      } elseif {[$box yMax] >= [$outline yMax]} {
        set edge [list y [expr {[$outline yMax] + $gap}]]
      } elseif {[$box xMin] <= [$outline xMin]} {
        set edge [list x [expr {[$outline xMin] - $gap}]]
      } elseif {[$box xMax] >= [$outline xMax]} {
        set edge [list x [expr {[$outline xMax] + $gap}]]
      } else {
        error "macro_ties: [$macro getName]/[[$load getMTerm] getName] is on no edge of the macro"
      }
      set along [expr {[lindex $edge 0] eq "y" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      set key [list [$macro getName] [$master getName] [$iterm getMTerm] $edge]
      lappend tie_groups($key) [list $along $load]
      incr macro_loads
    }
    if {$macro_loads > 0} {
      lappend tie_drivers [list $inst $net]
    }
  }
}

# Tie cells of at most MACRO_TIE_FANOUT pins in their order along the edge
set tie_count 0
set tie_pins 0
foreach key [lsort [array names tie_groups]] {
  lassign $key macro_name master_name mterm edge
  lassign $edge axis offset
  set master [[ord::get_db] findMaster $master_name]
  set kind [expr {[string match "*tiehi*" $master_name] ? "hi" : "lo"}]
  set pins [lsort -integer -index 0 $tie_groups($key)]
  for {set k 0} {$k * $tie_fanout < [llength $pins]} {incr k} {
    set group [lrange $pins [expr {$k * $tie_fanout}] [expr {($k + 1) * $tie_fanout - 1}]]
    set name "${macro_name}_tie_${kind}_$k"
    set net_name "${macro_name}_${kind}_$k"
    set tie [odb::dbInst_create $tie_block $master $name]
    set net [odb::dbNet_create $tie_block $net_name]
    $net setSigType SIGNAL
    [$tie findITerm [$mterm getName]] connect $net
    set sum 0
    foreach pin $group {
      set sum [expr {$sum + [lindex $pin 0]}]
      [lindex $pin 1] disconnect
      [lindex $pin 1] connect $net
    }
    set along [expr {$sum / [llength $group]}]
    if {$axis eq "y"} {
      $tie setLocation $along $offset
    } else {
      $tie setLocation $offset $along
    }
    $tie setPlacementStatus PLACED
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets $net_name]
    incr tie_count
    incr tie_pins [llength $group]
  }
}

# Tie cells left without a load
foreach driver $tie_drivers {
  lassign $driver inst net
  if {[llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
global_connect
puts "macro_ties: $tie_pins macro pins on $tie_count tie cells of at most $tie_fanout"
