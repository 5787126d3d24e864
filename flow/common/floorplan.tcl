# ============================================================================
# floorplan.tcl : die, core, rows and routing tracks
# ============================================================================

source flow/common/load.tcl

# Die, core and rows
initialize_floorplan -site $::env(FLK_PLACE_SITE) \
  -die_area $::env(FLK_DIE_AREA) \
  -core_area $::env(FLK_CORE_AREA)

# Tracks
# Metal1 to Metal5 take the cells' pin grid (0.48 um across, 0.42 um along
# the rows) in place of the layer pitches, which miss it and slow the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

report_design_area
source flow/common/save.tcl
