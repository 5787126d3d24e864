# ============================================================================
# abstract.tcl : LEF and one corner's timing view of a partition
# ============================================================================

set ::clock_tree_built 1
set skip_constraints 1
source flow/common/load.tcl

# Wires from the routed SPEF, read ahead of the constraints
# Extracted in the session and not read back, the wires were not timed,
# and the view's outputs came up to 0.9 ns early at the slow corner.
set views [file dirname $::env(OUT)]
read_spef $::env(IN_SPEF)
read_sdc $::env(FLK_FLOW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(FLK_TOP)_$::env(CORNER) -cell_name $::env(FLK_TOP) \
  $views/$::env(FLK_TOP)_$::env(CORNER).lib

# Every layer that the partition uses is closed over its whole area, so that
# the top routes only in the channels and joins the supply pins from above.
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(FLK_TOP).lef
}

# Clock insertion of each clock port: the mean arrival at the port's
# registers, counted from the port, which the top's tree gives the
# partition's clock pin as its offset ahead of the top's own registers.
# It is measured with the constraints' driving cells, whose slew the
# partition's first clock buffers see at the top, once the views are out.
if {$::env(CORNER) eq "slow"} {
  read_sdc $::env(INSERTION_SDC)
  set_propagated_clock [all_clocks]
  source flow/common/clock_procs.tcl
  set insertion [open $views/$::env(FLK_TOP).insertion w]
  puts $insertion "# clock port insertion (ns), slow corner, routed wires"
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {![get_property $source is_port]} {
        continue
      }
      set port [get_full_name $source]
      if {[catch {register_mean [get_name $clock]} mean]} {
        continue
      }
      puts $insertion [format "%s %.4f" $port [expr {$mean - [clock_arrival $port]}]]
    }
  }
  close $insertion
}
