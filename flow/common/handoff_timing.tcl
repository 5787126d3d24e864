# ============================================================================
# handoff_timing.tcl : slack figures of one mode and corner
# ============================================================================

# Cells and netlists
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(TIMING_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TIMING_TOP)

# Parasitics, the partitions' below their instances
read_spef $::env(TIMING_SPEF)
foreach instance $::env(TIMING_INSTANCES) {
  read_spef -path $instance $::env(TIMING_BLOCK_SPEF)
}

# Constraints of the mode
# They are read after the parasitics, because the port budgets count from
# the registers' mean clock arrival on the extracted wires. In the flat
# design each partition instance also gets its own crossings.
set ::clock_tree_built 1

# Port references of the top alone
# The sign-off times the top with the partitions as timing views, so its
# port budgets count from the top register nearest the mean arrival of the
# top's own registers. Flat, the constraints' mean-arrival procedure would
# take the mean over the partitions' registers as well, up to 0.28 ns
# earlier. Each time that procedure is sourced here, it is replaced by a
# look-up of the registers that the top's session of this mode and corner
# chose.
if {[info exists ::env(TIMING_REFERENCES)]} {
  set references [dict create]
  set file [open $::env(TIMING_REFERENCES)]
  foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "reference"} {
      dict set references [lindex $line 1] [lindex $line 2]
    }
  }
  close $file

  proc top_reference {clock} {
    if {![dict exists $::references $clock]} {
      error "no port reference for $clock in $::env(TIMING_REFERENCES)"
    }
    set name [dict get $::references $clock]
    if {$name eq ""} {
      return [list -clock $clock]
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "port reference $name of $clock is not one pin of the flat design"
    }
    list -clock $clock -reference_pin $pin
  }
  trace add execution source leave {apply {args {
    if {[info procs ::at_mean_arrival] ne ""} {
      proc ::at_mean_arrival {clock} { top_reference $clock }
    }
  }}}
}

read_sdc $::env(TIMING_SDC)
foreach sdc $::env(TIMING_BLOCK_SDC) {
  foreach instance $::env(TIMING_INSTANCES) {
    current_instance $instance
    read_sdc $sdc
    current_instance
  }
}
set_propagated_clock [all_clocks]

# Figures and worst paths of each side
# Setup counts every late check (recovery and bounded crossings too), and
# hold every early one. An endpoint fails once, with its worst path.
set figures [open $::env(TIMING_OUT).part w]
foreach {side delay} {setup max hold min} {
  puts $figures [format "figure %s_slack_ns %.3f" $side [worst_slack -$delay]]
  puts $figures [format "figure %s_tns_ns %.3f" $side [total_negative_slack -$delay]]

  set failing [dict create]
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max 0.0] {
    if {[sta::time_sta_ui [$end slack]] < 0.0} {
      dict set failing [get_full_name [$end endpoint]] 1
    }
  }
  puts $figures [format "figure %s_failing %d" $side [dict size $failing]]

  set worst {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count $::env(TIMING_PATHS) \
                 -endpoint_path_count 1] {
    lappend worst [list [sta::time_sta_ui [$end slack]] \
      [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
  }
  foreach path [lrange [lsort -real -index 0 $worst] 0 [expr {$::env(TIMING_PATHS) - 1}]] {
    puts $figures [format "path %s %.3f %s %s" $side {*}$path]
  }
}

# Port references, the register that each clock's port budgets count from
# or none for the clock's edge at the port
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set pin [expr {[llength $words] > 2 ? [get_full_name [lindex $words end]] : ""}]
  puts $figures [string trimright "reference $name $pin"]
}
close $figures
file rename -force $::env(TIMING_OUT).part $::env(TIMING_OUT)
