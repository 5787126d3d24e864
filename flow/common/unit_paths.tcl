# ============================================================================
# unit_paths.tcl : worst setup path into each unit and loop
# ============================================================================

source flow/common/load.tcl

# A placed stage is timed with ideal clocks, a later one with its tree, and
# a routed one with its extracted wires
set stage [file rootname [file tail $::env(IN_DB)]]
if {$stage ne "7_place"} {
  set_propagated_clock [all_clocks]
}
if {[file exists $::env(IN_SPEF)]} {
  read_spef $::env(IN_SPEF)
} elseif {$stage eq "9_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Endpoint groups
if {$::env(FLK_TOP) eq "flk_stream"} {
  set groups {
    "phase accumulator"        {u_clock_recovery.phase_q*/D}
    "pixel enable"             {u_clock_recovery.pix_enable*/D}
    "read-pointer loop"        {u_line_buffer.rd_ptr_q*/D u_line_buffer.count_q*/D u_line_buffer.reading_q*/D}
    "SRAM read address"        {u_line_buffer.u_sram_*.u_macro/B_ADDR* u_line_buffer.u_sram_*.u_macro/B_CE*}
    "SRAM write pins"          {u_line_buffer.u_sram_*.u_macro/A_*}
    "SRAM read to capture"     {u_line_buffer.even_*_q*/D u_line_buffer.odd_*_q*/D}
    "unpacker"                 {u_unpacker.*/D}
    "clock recovery"           {u_clock_recovery.*/D}
    "line buffer"              {u_line_buffer.*/D}
    "regenerator"              {u_regenerator.*/D}
    "output stage"             {u_output_stage.*/D}
  }
} else {
  set groups {
    "framer"                   {u_framer.*/D}
    "FIFO"                     {u_xfifo.*/D}
    "FIFO SRAM pins"           {u_xfifo.*.u_macro/A_* u_xfifo.*.u_macro/B_*}
    "distributor"              {u_dist.*/D}
    "reference timer"          {u_ref_timer.*/D}
    "registers"                {u_regs.*/D}
    "partition inputs"         {u_stream*/in_* u_stream*/ref_* u_stream*/cfg_*}
  }
}

# Worst path of each group
set report [open $::env(REPORTS)/$stage.units w]
puts $report [format "%-24s %9s %6s  %s" group slack_ns cells "start -> end"]
foreach {name patterns} $groups {
  set pins [get_pins -quiet $patterns]
  if {![llength $pins]} {
    puts $report [format "%-24s %9s %6s  %s" $name - - "no pin matches"]
    continue
  }
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts $report [format "%-24s %9s %6s  %s" $name - - "unconstrained"]
    continue
  }
  set path [lindex $paths 0]
  set cells [expr {[llength [get_property $path points]] / 2}]
  puts $report [format "%-24s %9.3f %6d  %s -> %s" $name [get_property $path slack] $cells \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
