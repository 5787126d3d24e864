# ============================================================================
# schedule_margins.tcl : figures of the offset schedule, flat, for the notes
# ============================================================================

# Not a check: it prints NOTE lines only, for the tables of the integration
# notes (offset schedule, margins of the scheduled paths, loop registers,
# balanced clocks, port registers, mean arrivals and the aclk margins).
# Every figure is midway between early and late arrival, as in the checks.

source [file join [file dirname [info script]] flat_load.tcl]

if {!$tree_built} {
  item FAIL "$corner schedule margins" none "need a built clock tree"
  exit 1
}

proc worst {paths} {
  set slack ""
  foreach path $paths {
    set value [sta::time_sta_ui [$path slack]]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    return none
  }
  decimal $slack
}

proc setup_to {pins} {
  worst [find_timing_paths -path_delay max -to $pins -group_path_count 1]
}
proc hold_to {pins} {
  worst [find_timing_paths -path_delay min -to $pins -group_path_count 1]
}
proc setup_from {pins} {
  worst [find_timing_paths -path_delay max -from $pins -group_path_count 1]
}
proc hold_from {pins} {
  worst [find_timing_paths -path_delay min -from $pins -group_path_count 1]
}

# Mean clock arrival at a level's flops of one clock
set means [dict create]
proc level_mean {clock level} {
  upvar #0 means means
  if {![dict exists $means $clock $level]} {
    set sum 0.0
    set count 0
    foreach pin [clock_sinks $clock] {
      if {[level_of [get_full_name $pin]] eq $level} {
        set sum [expr {$sum + [mid_arrival $pin]}]
        incr count
      }
    }
    dict set means $clock $level [expr {$count ? $sum / $count : "none"}]
  }
  dict get $means $clock $level
}

# Scheduled SRAM clock pins: offset, and the worst slack of the macro's
# input pins on that side (hold and setup) and of its outputs
set register_clock_pins [all_registers -clock_pins]
foreach row [offset_schedule $::env(CHECK_PLAN) $::env(CHECK_SCHEDULE_TITLE)] {
  lassign $row pattern clock reference offset
  foreach pin $register_clock_pins {
    set full [get_full_name $pin]
    if {![string match $pattern $full]} {
      continue
    }
    set level [level_of $full]
    set macro [get_cells -of_objects $pin]
    set side [string index [get_property $pin name] 0]
    set inputs {}
    set outputs {}
    foreach other [get_pins -of_objects $macro] {
      set name [get_property $other name]
      if {[string index $name 0] ne $side || $name eq "${side}_CLK"} {
        continue
      }
      if {[get_property $other direction] eq "input"} {
        lappend inputs $other
      } else {
        lappend outputs $other
      }
    }
    set measured [expr {[mid_arrival $pin] - [level_mean $clock $level]}]
    set out_setup none
    set out_hold none
    if {[llength $outputs]} {
      set out_setup [setup_from $outputs]
      set out_hold [hold_from $outputs]
    }
    item NOTE "$corner offset $full" [decimal $measured] \
      "planned [decimal $offset] inputs hold [hold_to $inputs] setup [setup_to $inputs] outputs hold $out_hold setup $out_setup"
  }
}

# Loop registers held to the skew limits, and the balanced aclk registers
proc group_figures {label clock level reference_clock pattern} {
  upvar #0 corner corner
  set pins {}
  foreach pin [clock_sinks $clock] {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    item NOTE "$corner group $label" none "matches no flop"
    return
  }
  set mean [level_mean $reference_clock $level]
  set values {}
  set data {}
  foreach pin $pins {
    lappend values [expr {[mid_arrival $pin] - $mean}]
    lappend data {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set values [lsort -real $values]
  item NOTE "$corner group $label" [decimal [expr {$sum / [llength $values]}]] \
    "flops [llength $values] from [decimal [lindex $values 0]] to [decimal [lindex $values end]] hold [hold_to $data]"
}
foreach instance $instances {
  foreach {label pattern} {
    read_pointer_loop *u_line_buffer.rd_ptr_q*
    write_pointer *u_line_buffer.wr_ptr_q*
    count *u_line_buffer.count_q*
    reading *u_line_buffer.reading_q*
    anchored *u_line_buffer.anchored_q*
    phase_accumulator *u_clock_recovery.phase_q*
    pix_enable *u_clock_recovery.pix_enable*
  } {
    group_figures "$instance $label" core_clk $instance core_clk "$instance/$pattern"
  }
}
group_figures "aclk registers against u_regs core_clk" aclk top core_clk *
set regs_mean [level_mean aclk top]
set sum 0.0
set count 0
foreach pin [clock_sinks core_clk] {
  if {[string match u_regs.* [get_full_name $pin]]} {
    set sum [expr {$sum + [mid_arrival $pin]}]
    incr count
  }
}
item NOTE "$corner aclk mean against u_regs core_clk mean" [decimal [expr {$regs_mean - $sum / $count}]] ""

# Mean arrival at each level's own flops of each clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach level [concat top $instances] {
    set mean [level_mean $name $level]
    if {$mean ne "none"} {
      item NOTE "$corner mean $name $level" [decimal $mean] ""
    }
  }
}

# Partition clock pins: their lead on the top's mean and the partition's
# own insertion below them
foreach instance $instances {
  foreach clock {core_clk tx_ls_clk} {
    set pin [get_pins -quiet $instance/$clock]
    if {![llength $pin]} {
      continue
    }
    set arrival [mid_arrival $pin]
    set top [level_mean $clock top]
    set own [level_mean $clock $instance]
    set lead [expr {$top eq "none" ? "none" : [decimal [expr {$top - $arrival}]]}]
    item NOTE "$corner partition pin $instance/$clock" $lead \
      "arrival [decimal $arrival] insertion below it [decimal [expr {$own - $arrival}]]"
  }
}

# Between aclk and core_clk: worst setup and hold each way
foreach {from to} {core_clk aclk aclk core_clk} {
  set setup [worst [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1]]
  set hold [worst [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1]]
  item NOTE "$corner $from to $to" $setup "setup $setup hold $hold"
}

# Registers at the top's ports: their largest distance from their clock's
# mean at the top
set worst_port 0.0
set worst_name ""
set ends {}
foreach pin [get_fanout -from [all_inputs] -endpoints_only -flat] {
  lappend ends [get_cells -of_objects $pin]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    lappend ends [get_cells -of_objects $pin]
  }
}
foreach cell [lsort -unique $ends] {
  set name [get_full_name $cell]
  if {[level_of $name] ne "top" || [string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      set mean [level_mean [get_name $clock] top]
      if {$mean eq "none"} {
        continue
      }
      set distance [expr {abs([mid_arrival $pin] - $mean)}]
      if {$distance > $worst_port} {
        set worst_port $distance
        set worst_name [get_full_name $pin]
      }
    }
  }
}
item NOTE "$corner top port registers, largest distance from the mean" [decimal $worst_port] $worst_name
exit 0
