# ============================================================================
# grt.tcl : global route, antenna diodes and repair on routes
# ============================================================================

set ::clock_tree_built 1
source flow/common/load.tcl

set_routing_layers -signal $::env(FLK_ROUTING_LAYERS)
set_dont_use {sg13g2_buf_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*}

# Layer adjustments
# Metal2 carries the cells' pin access and is kept light, which halves the
# detailed route.
foreach {layer adjustment} $::env(FLK_GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $::env(REPORTS)/9_grt_congestion.rpt

# Diodes at the partitions' inputs
# The router's antenna check passes nets into a partition's pins that the
# sign-off's check fails (ratios up to 326 against 200 at the top), so
# every such net gets a diode beside the pin.
if {$::env(FLK_BLOCK_DIODES)} {
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set cell [odb::dbInst_create [ord::get_db_block] $diode block_diode_$count]
      set box [$iterm getBBox]
      $cell setLocation [expr {[$box xMin] - 8000}] [$box yMin]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect [$iterm getNet]
      incr count
    }
  }
  puts "grt: $count diodes at partition inputs"
  global_connect
  detailed_placement
}

# Repair on the routes
# Sign-off's extraction reads capacitance about 10% above the router's, so
# the electrical repair keeps that margin.
estimate_parasitics -global_routing
repair_design -cap_margin $::env(FLK_REPAIR_MARGIN) -slew_margin $::env(FLK_REPAIR_MARGIN)
repair_timing -setup -setup_margin $::env(FLK_SETUP_MARGIN)

# Hold: the repair command where GRT_HOLD_ROUNDS is 0, else one buffer an
# end (hold_ends.tcl), routed again after each round
if {!$::env(FLK_GRT_HOLD_ROUNDS)} {
  repair_timing -hold -hold_margin $::env(FLK_HOLD_MARGIN)
}
detailed_placement
source flow/common/hold_ends.tcl
for {set round 0} {$round < $::env(FLK_GRT_HOLD_ROUNDS)} {incr round} {
  set ends [hold_ends $::env(FLK_HOLD_MARGIN)]
  puts "grt: hold round $round, [llength $ends] ends under $::env(FLK_HOLD_MARGIN) ns"
  if {![llength $ends]} {
    break
  }
  hold_buffer_ends $ends $::env(FLK_GRT_HOLD_BUFFER) hold_grt_$round
  detailed_placement
  global_route -congestion_report_file $::env(REPORTS)/9_grt_congestion.rpt
  estimate_parasitics -global_routing
}
check_placement

# Routes again for the moved cells, then diodes
# The timing repair sizes cells down for area where paths have slack, which
# left a few long nets over their slew and capacitance limits at sign-off,
# so the electrical repair runs again on the new routes.
global_route -congestion_report_file $::env(REPORTS)/9_grt_congestion.rpt
estimate_parasitics -global_routing
repair_design -cap_margin $::env(FLK_REPAIR_MARGIN) -slew_margin $::env(FLK_REPAIR_MARGIN)
detailed_placement
global_route -congestion_report_file $::env(REPORTS)/9_grt_congestion.rpt
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
detailed_placement
check_placement
global_route -congestion_report_file $::env(REPORTS)/9_grt_congestion.rpt

# Offsets and balance, last, since the repairs move the trees a little
source flow/common/clock_tune.tcl
detailed_placement
check_placement
global_route -congestion_report_file $::env(REPORTS)/9_grt_congestion.rpt

global_connect
estimate_parasitics -global_routing
source flow/common/report.tcl
source flow/common/save.tcl
