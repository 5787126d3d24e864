# ============================================================================
# macros.tcl : partitions and crossing FIFO slices of flk_top
# ============================================================================

source flow/common/load.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Partitions, u_stream0 at the north, pixel pins towards the east edge
set streams {}
foreach cell [get_cells -filter "ref_name == flk_stream" *] {
  lappend streams [get_full_name $cell]
}
set streams [lsort -dictionary $streams]
if {[llength $streams] != [llength $::env(STREAM_Y)]} {
  error "expected [llength $::env(STREAM_Y)] partitions, found [llength $streams]"
}
foreach name $streams y $::env(STREAM_Y) {
  place_macro -macro_name $name -location [list $::env(STREAM_X) $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# FIFO slices in name order, north to south, in two facing pairs at the
# south end of the column. Each pair (R0 above, MX below) faces its own
# band, so that no slice's pins have to cross another slice. The south end
# leaves the rest of the column open from the framer to every partition.
set slices {}
foreach cell [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist"] {
  lappend slices [get_full_name $cell]
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != [llength $::env(FIFO_ORIENT)]} {
  error "expected [llength $::env(FIFO_ORIENT)] FIFO slices, found [llength $slices]"
}
set height [expr {[[[$block findInst [lindex $slices 0]] getMaster] getHeight] / $dbu}]
set band $::env(FIFO_BAND)
set span [expr {4 * $height + 2 * $band + $::env(FIFO_GAP)}]
set top [expr {[[$block getCoreArea] yMin] / $dbu + $::env(FIFO_SOUTH) + $span}]
set places {}
foreach drop [list $height [expr {$band + $height}] [expr {$::env(FIFO_GAP) + $height}] [expr {$band + $height}]] {
  set top [expr {floor(($top - $drop) / 0.42 + 1e-6) * 0.42}]
  lappend places $top
}
foreach name $slices y $places orient $::env(FIFO_ORIENT) {
  set location [list $::env(FIFO_X) [format %.2f $y]]
  place_macro -macro_name $name -location $location -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts "macros: $name $orient at $location"
}

# Keep-outs
# Rows are cut under the macros alone, and placement blockages keep cells
# off a halo round every FIFO slice and off the partitions' north, south and
# west edges. The partitions' east edges stay open, so that the buffers of
# the pixel and Mvid ports sit in the strip between partition and die edge.
proc keep_out {name west south east north} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set box [[$block findInst $name] getBBox]
  create_blockage -region [list \
    [expr {[$box xMin] / $dbu - $west}] [expr {[$box yMin] / $dbu - $south}] \
    [expr {[$box xMax] / $dbu + $east}] [expr {[$box yMax] / $dbu + $north}]]
}

cut_rows -row_min_width 4
set halo $::env(MACRO_HALO)
foreach name $slices {
  keep_out $name $halo $halo $halo $halo
}
foreach name $streams {
  keep_out $name $halo $halo 0 $halo
}

source flow/common/save.tcl
