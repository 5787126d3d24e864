# ============================================================================
# clock_procs.tcl : clock arrivals and tree walks of the clock stages
# ============================================================================

# Arrival of a pin's rising clock edge, midway between early and late
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {[regexp {\^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc is_tree_cell {master} {
  foreach pattern {sg13g2_buf_* sg13g2_inv_* sg13g2_*lgcp_* sg13g2_mux2_*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Nets of a tree, through buffers and clock gates, with the register clock
# pins that it ends on
proc tree_walk {root_net skip} {
  set nets [list $root_net]
  set sinks {}
  set index 0
  while {$index < [llength $nets]} {
    set net [lindex $nets $index]
    incr index
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [$inst getName] eq $skip} {
        continue
      }
      set master [$inst getMaster]
      if {[is_tree_cell [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $nets $sinks]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock arrival at a net's driver, and the driver's place
proc net_arrival {net} {
  set driver [net_driver $net]
  if {$driver ne ""} {
    return [clock_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  }
  foreach bterm [$net getBTerms] {
    return [clock_arrival [$bterm getName]]
  }
  return ""
}

proc net_source {net} {
  set driver [net_driver $net]
  if {$driver ne ""} {
    set box [[$driver getInst] getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
}

proc mean_arrival {sinks} {
  set total 0.0
  set count 0
  foreach sink $sinks {
    set arrival [clock_arrival $sink]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Mean arrival at the macro clock pins
proc pins_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set arrival [clock_arrival "[lindex $pin 0]/[lindex $pin 1]"]
    if {$arrival eq ""} {
      return ""
    }
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / [llength $pins]}]
}

proc register_mean {clock {pattern *}} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match *lgcp* [get_property $cell ref_name]]} {
      continue
    }
    if {![string match $pattern [get_full_name $cell]]} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "balance: no register of $clock is timed"
  }
  return [expr {$total / $count}]
}

# Intended offset of an early clock pin ahead of its clock's register mean:
# EARLY_CLOCK_OFFSET at an SRAM, and at a partition's clock pin the
# partition's own insertion from that pin, as its abstract measured it, so
# that the partition's registers meet the level's own
# A partition is a block whose abstract's insertion the level reads
proc insertion_file {master} {
  foreach path $::env(FLK_BLOCK_INSERTIONS) {
    if {[file rootname [file tail $path]] eq [$master getName]} {
      return $path
    }
  }
  return ""
}

proc is_partition {master} {
  expr {[$master isBlock] && [insertion_file $master] ne ""}
}

proc pin_offset {inst_name pin_name} {
  set master [[[ord::get_db_block] findInst $inst_name] getMaster]
  if {![is_partition $master]} {
    return $::env(FLK_EARLY_CLOCK_OFFSET)
  }
  foreach path [list [insertion_file $master]] {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    foreach line $lines {
      if {[lindex $line 0] eq $pin_name} {
        return [lindex $line 1]
      }
    }
  }
  error "clock: no insertion of [$master getName]/$pin_name in $::env(FLK_BLOCK_INSERTIONS)"
}

proc group_offset {pins} {
  pin_offset [lindex $pins 0 0] [lindex $pins 0 1]
}

proc is_block_group {pins} {
  is_partition [[[ord::get_db_block] findInst [lindex $pins 0 0]] getMaster]
}
