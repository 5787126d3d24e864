# ============================================================================
# route.tcl : fill, detailed route and the final netlist
# ============================================================================

set ::clock_tree_built 1
source flow/common/load.tcl

set_routing_layers -signal $::env(FLK_ROUTING_LAYERS)

# Fill before the route
# Decap cells break Metal1 spacing beside routed wires, so rows get plain
# fill only.
filler_placement $::env(FLK_FILL_CELLS)
global_connect
check_placement

global_route -congestion_report_file $::env(REPORTS)/10_route_congestion.rpt
detailed_route -output_drc $::env(REPORTS)/10_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS)/10_route_antenna.rpt

source flow/common/unrouted.tcl

# Timing on extracted wires
# The parasitics are read back from their SPEF, as sign-off reads them:
# timed straight from the extraction, the clock buffers came out up to
# 40% faster than from the file.
extract_parasitics -ext_model_file $::env(FLK_PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(OUT).spef
read_spef $::env(OUT).spef
source flow/common/report.tcl
source flow/common/offsets.tcl
source flow/common/save.tcl
write_verilog $::env(OUT).v
