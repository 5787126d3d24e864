# ============================================================================
# scan_stitch.tcl : scan chains stitched by location, one per domain
# ============================================================================

set block [ord::get_db_block]

# Clock domain of a flop, traced back through buffers, inverters and clock
# gates to a clock port or to the output of a clock mux named in the chains
proc clock_root {net roots} {
  for {set step 0} {$step < 32} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[lsearch -exact $roots [$bterm getName]] >= 0} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    foreach root $roots {
      if {[string match "$root.*" [$inst getName]]} {
        return $root
      }
    }
    set input ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
  return ""
}

proc q_net {block inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
  return [$iterm getNet]
}

# Chains and their roots
set roots {}
dict for {chain root} $::env(FLK_SCAN_CHAINS) {
  lappend roots $root
}

# Scan flops by domain, with each synchronizer's stages kept together
set members [dict create]
set follower [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet] $roots]
  if {$root eq ""} {
    error "scan flop [$inst getName] has no clock root among $roots"
  }
  dict lappend members $root $inst
}

# A synchronizer stage whose Q feeds only the next stage's D gets that stage
# as its successor in the chain, so that no stage but the last drives a
# second load and no chain ends on a first stage.
foreach inst [$block getInsts] {
  if {![string match *u_sync_* [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set loads [[$inst findITerm Q] getNet]
  if {$loads eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$loads getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 1 && [[lindex $sinks 0] getMTerm] ne "NULL"} {
    set sink [lindex $sinks 0]
    set next [$sink getInst]
    if {[[$sink getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$next getMaster] getName]]} {
      dict set follower [$inst getName] $next
    }
  }
}
set followed [dict create]
dict for {name next} $follower {
  dict set followed [$next getName] 1
}

# Order by location in bands of rows, west to east and back
# Release 1.0's layouts sorted by the key last, which orders each chain by x
# over the whole height (SCAN_ORDER columns), and keep that order. The
# compact outline sorts by band last (SCAN_ORDER rows), which keeps every
# link but one a band within a band's height.
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set order_by_rows [expr {[info exists ::env(FLK_SCAN_ORDER)] && $::env(FLK_SCAN_ORDER) eq "rows"}]
dict for {chain root} $::env(FLK_SCAN_CHAINS) {
  if {![dict exists $members $root]} {
    error "chain $chain: no scan flop on $root"
  }
  set heads {}
  foreach inst [dict get $members $root] {
    if {[dict exists $followed [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend heads [list $row $key $inst]
  }
  set order {}
  if {$order_by_rows} {
    set heads [lsort -integer -index 0 [lsort -integer -index 1 $heads]]
  } else {
    set heads [lsort -integer -index 1 [lsort -integer -index 0 $heads]]
  }
  foreach head $heads {
    set inst [lindex $head 2]
    lappend order $inst
    while {[dict exists $follower [$inst getName]]} {
      set inst [dict get $follower [$inst getName]]
      lappend order $inst
    }
  }
  if {[llength $order] != [llength [dict get $members $root]]} {
    error "chain $chain: synchronizer stages lost in ordering"
  }

  # Scan input
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $in_net
  }
  set previous $in_net
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [q_net $block $inst]
  }

  # Scan output, tied low in the RTL until now
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out_port getNet]
  $out_port disconnect
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $out_port connect $previous
  puts "scan: chain $chain on $root, [llength $order] flops, last [[lindex $order end] getName]"
}
