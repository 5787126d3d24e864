# ============================================================================
# spares.tcl : spare cell groups among the placed logic (release 3.1)
# ============================================================================
# Sourced by place.tcl after timing repair, with the logic placed. A group
# with the control mix sits on the registers of each unit of SPARE_ANCHORS,
# and the others on points of a grid through the placed standard cells,
# chosen until every cell lies within SPARE_REACH of a group, less the room
# that legalization may take. Each group's inputs are tied low through tie cells
# of at most SPARE_TIE_FANOUT loads, its outputs are left open, and its
# cells are legalized into the rows and fixed (FIRM, which DEF writes as
# FIXED). The flops keep free of dont_touch, which stops the tree builder;
# every other spare cell and tie net is dont_touch, so that no repair
# resizes, buffers or removes it.
#
# Settings (FLK_ prefixed in the environment):
#   SPARE_MIX          master count ... of a group
#   SPARE_CONTROL_MIX  master count ... added to a group at a control unit
#   SPARE_TIE          the tie-low master
#   SPARE_TIE_FANOUT   loads of one tie cell
#   SPARE_GRID         pitch of the grid of group points, um
#   SPARE_REACH        largest Manhattan distance from a cell to a group, um
#   SPARE_SLACK        room left for legalization under the reach, um
#   SPARE_ANCHORS      instance-name prefixes of the control units
#   SPARE_PREFIX       name prefix of every spare instance and net
#   SPARE_BLOCK_WIDTH  width of a group's block of rows, um
#   SPARE_NARROW_ROW   row segment, um, under which a group is narrow
#   SPARE_NARROW_MIX   master count ... of a narrow group

set spare_block [ord::get_db_block]
set spare_db    [ord::get_db]
set spare_dbu   [$spare_block getDefUnits]
set spare_prefix $::env(FLK_SPARE_PREFIX)

proc spare_um {dbu} {
  return [expr {double($dbu) / $::spare_dbu}]
}

# ----------------------------------------------------------------------------
# Placed logic
# ----------------------------------------------------------------------------
# Standard cells only: partitions, SRAMs and fill are not logic
set spare_cells {}
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { continue }
  if {[string match "*fill*" [$master getName]]} { continue }
  set box [$inst getBBox]
  set cx [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set cy [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set area [expr {[spare_um [$box getDX]] * [spare_um [$box getDY]]}]
  lappend spare_cells [list [$inst getName] $cx $cy $area]
}
set core [$spare_block getCoreArea]
set core_x0 [spare_um [$core xMin]]
set core_y0 [spare_um [$core yMin]]
set core_x1 [spare_um [$core xMax]]
set core_y1 [spare_um [$core yMax]]
puts "spares: [llength $spare_cells] placed cells in core ($core_x0 $core_y0) ($core_x1 $core_y1)"

# ----------------------------------------------------------------------------
# Cell bins
# ----------------------------------------------------------------------------
# Cells are binned by the reach, so that a search looks at the bins around
# a point only
set pitch $::env(FLK_SPARE_REACH)
set limit [expr {$::env(FLK_SPARE_REACH) - $::env(FLK_SPARE_SLACK)}]
array unset bins
foreach cell $spare_cells {
  lassign $cell name cx cy area
  lappend bins([expr {int(floor($cx / $pitch))}],[expr {int(floor($cy / $pitch))}]) [list $cx $cy]
}

proc spare_near {x y radius} {
  set found {}
  set span [expr {int(ceil($radius / $::pitch))}]
  set i0 [expr {int(floor($x / $::pitch))}]
  set j0 [expr {int(floor($y / $::pitch))}]
  for {set i [expr {$i0 - $span}]} {$i <= $i0 + $span} {incr i} {
    for {set j [expr {$j0 - $span}]} {$j <= $j0 + $span} {incr j} {
      if {![info exists ::bins($i,$j)]} { continue }
      foreach point $::bins($i,$j) {
        lassign $point cx cy
        if {abs($cx - $x) + abs($cy - $y) <= $radius} {
          lappend found $point
        }
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Control units
# ----------------------------------------------------------------------------
# A group with the control mix sits at the centroid of each unit's cells
# that carry its name, its registers
set groups {}
foreach anchor $::env(FLK_SPARE_ANCHORS) {
  set sx 0.0
  set sy 0.0
  set n 0
  foreach cell $spare_cells {
    lassign $cell name cx cy area
    if {[string first "${anchor}." $name] == 0} {
      set sx [expr {$sx + $cx}]
      set sy [expr {$sy + $cy}]
      incr n
    }
  }
  if {$n == 0} {
    error "spares: no cell of control unit $anchor"
  }
  lappend groups [list [expr {$sx / $n}] [expr {$sy / $n}] control "unit $anchor, $n cells"]
}

# ----------------------------------------------------------------------------
# Grid groups
# ----------------------------------------------------------------------------
# The other groups stand on points of a grid of SPARE_GRID through the
# placed logic, taken one at a time: each time the point that brings the
# most cells not yet served within reach, less the legalization room.
# Every cell has a grid point within one grid pitch, so the cover ends.
# A grid point moves onto the placed cell nearest to it, so that its group
# legalizes among the logic and not beside a macro
set grid $::env(FLK_SPARE_GRID)
set span [expr {int(ceil(($limit + $grid) / $grid))}]
set points {}
array unset point_index
for {set i 0} {$core_x0 + $i * $grid <= $core_x1} {incr i} {
  for {set j 0} {$core_y0 + $j * $grid <= $core_y1} {incr j} {
    set px [expr {$core_x0 + $i * $grid}]
    set py [expr {$core_y0 + $j * $grid}]
    set best ""
    set best_d 1e30
    foreach point [spare_near $px $py $grid] {
      set d [expr {abs([lindex $point 0] - $px) + abs([lindex $point 1] - $py)}]
      if {$d < $best_d} {
        set best $point
        set best_d $d
      }
    }
    if {$best ne ""} {
      set point_index($i,$j) [llength $points]
      lappend points $best
    }
  }
}

# What the groups must reach: the placed cells, and the level's ports and
# the pins of its macros and partitions, towards which the repair moves
# port buffers after placement
set targets {}
foreach cell $spare_cells {
  lappend targets [list [lindex $cell 1] [lindex $cell 2] [lindex $cell 0]]
}
foreach bterm [$spare_block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    lappend targets [list [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]] [$bterm getName]]
  }
}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    set box [$iterm getBBox]
    lappend targets [list [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]] [$inst getName]/[[$iterm getMTerm] getName]]
  }
}

# Points within reach of each target, and the targets that each point
# serves. A pin with no point within reach has no logic near it to reach.
set served [lrepeat [llength $points] 0]
set target_points {}
array unset point_targets
set target_index 0
set unreached 0
foreach target $targets {
  lassign $target tx ty name
  set i0 [expr {int(round(($tx - $core_x0) / $grid))}]
  set j0 [expr {int(round(($ty - $core_y0) / $grid))}]
  set near {}
  for {set i [expr {$i0 - $span}]} {$i <= $i0 + $span} {incr i} {
    for {set j [expr {$j0 - $span}]} {$j <= $j0 + $span} {incr j} {
      if {![info exists point_index($i,$j)]} { continue }
      set k $point_index($i,$j)
      lassign [lindex $points $k] px py
      if {abs($px - $tx) + abs($py - $ty) <= $limit} {
        lappend near $k
        lappend point_targets($k) $target_index
        lset served $k [expr {[lindex $served $k] + 1}]
      }
    }
  }
  if {[llength $near] == 0} {
    if {$target_index < [llength $spare_cells]} {
      error "spares: no grid point within reach of $name"
    }
    incr unreached
  }
  lappend target_points $near
  incr target_index
}
puts "spares: [llength $targets] targets, $unreached pins with no logic within reach"

# A served target no longer counts for the points around it
set open_targets [expr {[llength $targets] - $unreached}]
set done [lrepeat [llength $targets] 0]
set index 0
foreach near $target_points {
  if {[llength $near] == 0} { lset done $index 1 }
  incr index
}
proc spare_serve {t} {
  if {[lindex $::done $t]} { return }
  lset ::done $t 1
  incr ::open_targets -1
  foreach k [lindex $::target_points $t] {
    lset ::served $k [expr {[lindex $::served $k] - 1}]
  }
}
foreach group $groups {
  lassign $group gx gy
  set t 0
  foreach target $targets {
    if {abs([lindex $target 0] - $gx) + abs([lindex $target 1] - $gy) <= $limit} {
      spare_serve $t
    }
    incr t
  }
}
while {$open_targets > 0} {
  set best 0
  set k 0
  foreach count $served {
    if {$count > [lindex $served $best]} { set best $k }
    incr k
  }
  if {[lindex $served $best] <= 0} {
    error "spares: $open_targets targets left with no grid point to serve them"
  }
  lassign [lindex $points $best] px py
  lappend groups [list $px $py base "grid point, [lindex $served $best] of $open_targets targets"]
  foreach t $point_targets($best) {
    spare_serve $t
  }
}
puts "spares: grid of $grid um, [llength $points] points on logic, [llength $groups] groups"

# ----------------------------------------------------------------------------
# Cells of each group
# ----------------------------------------------------------------------------
# A group's cells stand in a block of rows at most SPARE_BLOCK_WIDTH wide,
# centred on its point, before legalization, so that a group also fits a
# narrow strip of rows. Inputs, clock and reset pins included, are tied low.
set rows [$spare_block getRows]
set site [[lindex $rows 0] getSite]
set site_w [$site getWidth]
set row_h [$site getHeight]
set block_w [expr {int($::env(FLK_SPARE_BLOCK_WIDTH) * $spare_dbu)}]
proc spare_master {name} {
  set master [$::spare_db findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    error "spares: no master $name"
  }
  return $master
}

# Width of the row segment under a point, which macros cut the rows into
proc spare_row_width {x y} {
  set x [expr {int($x * $::spare_dbu)}]
  set y [expr {int($y * $::spare_dbu)}]
  foreach row $::rows {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return [$box getDX]
    }
  }
  return 0
}

# Rows of a block: each cell goes on the current row if it fits
proc spare_block {insts x0 y0 block_w} {
  set x $x0
  set y $y0
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    if {$x > $x0 && $x + $width > $x0 + $block_w} {
      set x $x0
      set y [expr {$y + $::row_h}]
    }
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width}]
  }
  return [expr {($y - $y0) / $::row_h + 1}]
}

set tie_master [spare_master $::env(FLK_SPARE_TIE)]
set tie_out ""
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} { set tie_out [$mterm getName] }
}
set fanout $::env(FLK_SPARE_TIE_FANOUT)
set spare_insts {}
set spare_flops {}
set spare_nets {}
set report [open $::env(REPORTS)/spares.txt w]
puts $report [format "%-5s %-8s %9s %9s  %s" group kind x_um y_um placed_by]
set index 0
foreach group $groups {
  lassign $group gx gy kind why
  set gname [format "%s%03d" $spare_prefix $index]
  set mix $::env(FLK_SPARE_MIX)
  if {$kind eq "control"} {
    set mix [concat $mix $::env(FLK_SPARE_CONTROL_MIX)]
  }

  # Rows narrower than a flop, such as a strip beside the partitions, take
  # a group without one, one segment wide, or the legalizer carries the
  # cells that do not fit far along the row
  set width $block_w
  set row_w [spare_row_width $gx $gy]
  if {$kind eq "base" && $row_w < $::env(FLK_SPARE_NARROW_ROW) * $spare_dbu} {
    set kind narrow
    set mix $::env(FLK_SPARE_NARROW_MIX)
    set width [expr {$row_w / $site_w * $site_w}]
    set why "$why, row of [format %.2f [spare_um $row_w]] um"
  }
  puts $report [format "%-5d %-8s %9.1f %9.1f  %s" $index $kind $gx $gy $why]

  # Cells and their inputs
  set insts {}
  set pins {}
  set counts [dict create]
  foreach {mname count} $mix {
    set master [spare_master $mname]
    set kind_name [string map {sg13g2_ ""} $mname]
    for {set k 0} {$k < $count} {incr k} {
      set n [expr {[dict exists $counts $kind_name] ? [dict get $counts $kind_name] : 0}]
      dict set counts $kind_name [expr {$n + 1}]
      set inst [odb::dbInst_create $spare_block $master "${gname}_${kind_name}_$n"]
      lappend insts $inst
      if {[string match "*df*" $mname]} {
        lappend spare_flops $inst
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK RESET SCAN}} {
          lappend pins [$inst findITerm [$mterm getName]]
        }
      }
    }
  }

  # Tie cells, each for at most SPARE_TIE_FANOUT input pins
  for {set t 0} {$t * $fanout < [llength $pins]} {incr t} {
    set tie [odb::dbInst_create $spare_block $tie_master "${gname}_tie_$t"]
    lappend insts $tie
    set net [odb::dbNet_create $spare_block "${gname}_lo_$t"]
    $net setSigType SIGNAL
    lappend spare_nets $net
    [$tie findITerm $tie_out] connect $net
    foreach iterm [lrange $pins [expr {$t * $fanout}] [expr {($t + 1) * $fanout - 1}]] {
      $iterm connect $net
    }
  }

  # The block, first laid out to count its rows, then centred
  set x0 [expr {int(round(($gx * $spare_dbu - $width / 2) / $site_w)) * $site_w}]
  if {$kind eq "narrow"} {
    foreach row $rows {
      set box [$row getBBox]
      if {$gx * $spare_dbu >= [$box xMin] && $gx * $spare_dbu <= [$box xMax] \
          && $gy * $spare_dbu >= [$box yMin] && $gy * $spare_dbu <= [$box yMax]} {
        set x0 [$box xMin]
      }
    }
  }
  set rows_used [spare_block $insts $x0 0 $width]
  set y0 [expr {int(round(($gy * $spare_dbu - $rows_used * $row_h / 2) / $row_h)) * $row_h}]
  spare_block $insts $x0 $y0 $width
  set spare_insts [concat $spare_insts $insts]
  incr index
}
close $report
puts "spares: [llength $groups] groups, [llength $spare_insts] cells, [llength $spare_flops] flops"

# ----------------------------------------------------------------------------
# Supplies, legalization, fixing and protection
# ----------------------------------------------------------------------------
global_connect
detailed_placement
foreach inst $spare_insts {
  $inst setPlacementStatus FIRM
}
foreach inst $spare_insts {
  if {[lsearch -exact $spare_flops $inst] < 0} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net $spare_nets {
  set_dont_touch [get_nets [$net getName]]
}
