# ============================================================================
# place.tcl : placement, scan stitching and timing repair
# ============================================================================

source flow/common/load.tcl

set_routing_layers -signal $::env(FLK_ROUTING_LAYERS)
set_dont_use {sg13g2_buf_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*}

# Shared tie cells for the macros' constant pins
if {[info exists ::env(FLK_MACRO_TIE_FANOUT)] && $::env(FLK_MACRO_TIE_FANOUT) > 0} {
  source flow/common/macro_ties.tcl
}

# First placement, for the order of the scan chains
global_placement -density $::env(FLK_PLACE_DENSITY) -skip_io
source flow/common/scan_stitch.tcl

# Timing-driven placement with the chains in place
# A level may keep the placer's own buffering out of the netlist, and is then
# buffered by repair_design from the final places alone. PORT_BUFFERS_KEPT
# holds the input ports' buffers, which setup repair at 150 MHz had taken
# off tx_rst_n, whose port then met logic directly.
set keep_resize 1
if {[info exists ::env(FLK_PLACE_KEEP_RESIZE)]} {
  set keep_resize $::env(FLK_PLACE_KEEP_RESIZE)
}
buffer_ports
if {$::env(FLK_PORT_BUFFERS_KEPT)} {
  set_dont_touch [get_cells -of_objects [get_nets -of_objects [all_inputs -no_clocks]] -filter "ref_name =~ sg13g2_buf*"]
}
global_placement -timing_driven -keep_resize_below_overflow $keep_resize -density $::env(FLK_PLACE_DENSITY)

# Electrical and setup repair at the slow corner
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(FLK_SETUP_MARGIN)
detailed_placement

# Spare cell groups, where the level has them (release 3.1)
if {[info exists ::env(FLK_SPARE_MIX)] && $::env(FLK_SPARE_MIX) ne ""} {
  source flow/common/spares.tcl
}
check_placement

estimate_parasitics -placement
source flow/common/report.tcl
source flow/common/save.tcl
