# ============================================================================
# cts.tcl : clock trees, early macro clocks and repair
# ============================================================================

source flow/common/load.tcl

set_routing_layers -signal $::env(ROUTING_LAYERS)
set_dont_use {sg13g2_buf_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# SRAM clock pins off the tree
# The macros' clock pins are joined to an earlier node once the tree stands
# (offset schedule), so the tree builder must not balance them.
set early_pins {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    lappend early_pins [list [$inst getName] $name [$net getName]]
    $iterm disconnect
  }
}

# Trees
# Liberty's fanout limit of 8 binds the leaves too
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -max_skew $::env(CTS_MAX_SKEW) -buf_list $::env(CTS_BUFFERS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival of a pin's rising clock edge, midway between early and late
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {[regexp {\^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

source flow/common/early_clock.tcl
global_connect

# Budgets against the built tree, then repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
source flow/common/report.tcl
source flow/common/save.tcl
