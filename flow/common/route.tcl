# ============================================================================
# route.tcl : fill, detailed route and the final netlist
# ============================================================================

set ::clock_tree_built 1
source flow/common/load.tcl

set_routing_layers -signal $::env(ROUTING_LAYERS)

# Fill before the route
# Decap cells break Metal1 spacing beside routed wires, so rows get plain
# fill only.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

global_route -congestion_report_file $::env(REPORTS)/10_route_congestion.rpt
detailed_route -output_drc $::env(REPORTS)/10_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS)/10_route_antenna.rpt

# Signal nets with pins but no wire
set unrouted [open $::env(REPORTS)/10_route.unrouted w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    puts $unrouted [$net getName]
  }
}
close $unrouted

# Timing on extracted wires
# The parasitics are read back from their SPEF, as sign-off reads them:
# timed straight from the extraction, the clock buffers came out up to
# 40% faster than from the file.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(OUT).spef
read_spef $::env(OUT).spef
source flow/common/report.tcl
source flow/common/offsets.tcl
source flow/common/save.tcl
write_verilog $::env(OUT).v
