# ============================================================================
# eco_final.tcl : reports and netlist of the routed layout
# ============================================================================

set ::clock_tree_built 1
source flow/common/load.tcl

set stage [file tail $::env(OUT)]
read_spef $::env(IN_SPEF)
file copy -force $::env(IN_SPEF) $::env(OUT).spef
file copy -force $::env(IN_DRC) $::env(REPORTS)/${stage}_drc.rpt

set_routing_layers -signal $::env(FLK_ROUTING_LAYERS)
check_antennas -report_file $::env(REPORTS)/${stage}_antenna.rpt
source flow/common/unrouted.tcl
source flow/common/report.tcl
source flow/common/offsets.tcl
source flow/common/save.tcl
write_verilog $::env(OUT).v
