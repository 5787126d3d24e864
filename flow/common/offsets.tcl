# ============================================================================
# offsets.tcl : scheduled macro clock offsets in the stage's timing
# ============================================================================

# Offset of each SRAM clock pin, and of each partition clock pin that hangs
# on an early node (BLOCK_EARLY_PINS), against the mean arrival at the
# level's registers of its clock, both midway between early and late,
# written to reports/<stage>.offsets with the intended offset

source flow/common/clock_procs.tcl

proc offset_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {[regexp {\^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set report [open $::env(REPORTS)/[file tail $::env(OUT)].offsets w]
puts $report [format "%-48s %-10s %9s %9s %9s %9s" pin clock register_ns pin_ns offset_ns target_ns]
set means {}
set early_pins {}
foreach pin [get_pins -hierarchical -filter "name == A_CLK || name == B_CLK"] {
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend early_pins $pin
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_partition [$inst getMaster]]} {
    foreach name $::env(FLK_BLOCK_EARLY_PINS) {
      lappend early_pins [get_pins [$inst getName]/$name]
    }
  }
}
foreach pin $early_pins {
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  if {![dict exists $means $clock]} {
    set total 0.0
    set count 0
    foreach sink [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $sink]
      if {[get_property $cell is_macro] || [string match *lgcp* [get_property $cell ref_name]]} {
        continue
      }
      set arrival [offset_arrival $sink]
      if {$arrival ne ""} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
    dict set means $clock [expr {$count ? $total / $count : 0.0}]
  }
  set mean [dict get $means $clock]
  set arrival [offset_arrival $pin]
  set cell [get_cells -of_objects $pin]
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    set target $::env(FLK_EARLY_CLOCK_OFFSET)
  } else {
    set target [pin_offset [get_full_name $cell] [get_property $pin name]]
  }
  puts $report [format "%-48s %-10s %9.3f %9.3f %9.3f %9.3f" [get_full_name $pin] $clock $mean $arrival \
    [expr {$mean - $arrival}] $target]
}
close $report
