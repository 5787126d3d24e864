# ============================================================================
# grt.tcl : global route, antenna diodes and repair on routes
# ============================================================================

set ::clock_tree_built 1
source flow/common/load.tcl

set_routing_layers -signal $::env(ROUTING_LAYERS)
set_dont_use {sg13g2_buf_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*}

# Layer adjustments
# Metal2 carries the cells' pin access and is kept light, which halves the
# detailed route.
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $::env(REPORTS)/9_grt_congestion.rpt

# Repair on the routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

# Routes again for the moved cells, then diodes
global_route -congestion_report_file $::env(REPORTS)/9_grt_congestion.rpt
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
detailed_placement
check_placement
global_route -congestion_report_file $::env(REPORTS)/9_grt_congestion.rpt

global_connect
estimate_parasitics -global_routing
source flow/common/report.tcl
source flow/common/save.tcl
