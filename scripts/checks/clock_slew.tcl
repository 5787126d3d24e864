# ============================================================================
# clock_slew.tcl : slew at every pin of the clock network
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

if {!$tree_built} {
  item FAIL "$mode $corner clock-path slew" none "need a built clock tree"
  exit 1
}
set failed 0

# Limit on clock paths set by the mode's constraints
set sdc_limit ""
foreach line [split [read [open $::env(FLAT_SDC)]] "\n"] {
  if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> words] && [string first "-clock_path" $words] >= 0} {
    foreach word $words {
      if {[string is double -strict $word]} {
        set sdc_limit [expr {$sdc_limit eq "" ? $word : min($sdc_limit, $word)}]
      }
    }
  }
}
if {$sdc_limit eq ""} {
  item NOTE "$mode $corner clock-path limit" none \
    "[file tail $::env(FLAT_SDC)] sets no set_max_transition -clock_path, so Liberty's max_transition holds"
} else {
  item NOTE "$mode $corner clock-path limit" [decimal $sdc_limit] "set_max_transition -clock_path"
}

# Liberty limits by cell and pin, with each library's default
set pin_limit [dict create]
set default_limit [dict create]
foreach lib $::env(FLAT_LIBS) {
  set cell ""
  set pin ""
  set default ""
  foreach line [split [read [open $lib]] "\n"] {
    if {[regexp {^\s*default_max_transition\s*:\s*"?([0-9.eE+-]+)"?} $line -> value]} {
      set default $value
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell $name
      set pin ""
      dict set default_limit $cell $default
    } elseif {[regexp {^\s*bus\s*\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*max_transition\s*:\s*"?([0-9.eE+-]+)"?} $line -> value]} {
      dict set pin_limit $cell/$pin $value
    }
  }
}

# Every leaf pin that carries a clock: buffers, gates, muxes and clock pins
set worst ""
set worst_margin 1e9
set over 0
set count 0
foreach pin [get_pins -hierarchical * -filter "is_clock == 1"] {
  if {[get_property $pin is_hierarchical]} {
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set port [get_property $pin name]
  if {[dict exists $pin_limit $cell/$port]} {
    set limit [dict get $pin_limit $cell/$port]
  } elseif {[dict exists $default_limit $cell] && [dict get $default_limit $cell] ne ""} {
    set limit [dict get $default_limit $cell]
  } else {
    error "no max_transition for $cell/$port"
  }
  if {$sdc_limit ne ""} {
    set limit [expr {min($limit, $sdc_limit)}]
  }
  set slew [get_property $pin slew_max]
  set margin [expr {$limit - $slew}]
  incr count
  if {$margin < 0} {
    incr over
  }
  if {$margin < $worst_margin} {
    set worst_margin $margin
    set worst "[get_full_name $pin] limit [decimal $limit]"
    set worst_slew $slew
  }
}
if {$count == 0} {
  item FAIL "$mode $corner clock-path slew ns" none "no clock pin found"
  exit 1
}
if {$over == 0} {
  item PASS "$mode $corner clock-path slew ns" [decimal $worst_slew] "nearest its limit at $worst, $count pins"
} else {
  item FAIL "$mode $corner clock-path slew ns" [decimal $worst_slew] "$over of $count pins over, worst $worst"
  set failed 1
}

exit $failed
