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
if {[llength $streams] != [llength $::env(FLK_STREAM_Y)]} {
  error "expected [llength $::env(FLK_STREAM_Y)] partitions, found [llength $streams]"
}
foreach name $streams y $::env(FLK_STREAM_Y) {
  place_macro -macro_name $name -location [list $::env(FLK_STREAM_X) $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# FIFO slices in two columns of two against the west edge, turned R90 so
# that their pins face east, below the link pins of the west edge. Lying long
# side across the column, they left the cells and all wires to the southern
# partitions a channel of 150 um (runs/fifo_columns.rst).
set slices {}
foreach cell [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist"] {
  lappend slices [get_full_name $cell]
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 4} {
  error "expected 4 FIFO slices, found [llength $slices]"
}
set core [$block getCoreArea]
set master [[$block findInst [lindex $slices 0]] getMaster]
set width [expr {[$master getHeight] / $dbu}]
set height [expr {[$master getWidth] / $dbu}]
set span [expr {2 * $height + $::env(FLK_FIFO_GAP)}]
set south [expr {[$core yMin] / $dbu + $::env(FLK_FIFO_SOUTH)}]
set west [expr {[$core xMin] / $dbu + $::env(FLK_FIFO_WEST)}]
set places {}
foreach column {0 1} {
  set x [expr {floor(($west + $column * ($width + $::env(FLK_FIFO_CHANNEL))) / 0.48 + 1e-6) * 0.48}]
  foreach row {1 0} {
    set y [expr {floor(($south + $row * ($height + $::env(FLK_FIFO_GAP))) / 0.42 + 1e-6) * 0.42}]
    lappend places [list [format %.2f $x] [format %.2f $y]]
  }
}
foreach name $slices location $places {
  place_macro -macro_name $name -location $location -orientation R90 -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts "macros: $name R90 at $location"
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
set halo $::env(FLK_MACRO_HALO)
foreach name $slices {
  keep_out $name $halo $halo $halo $halo
}
foreach name $streams {
  keep_out $name $halo $halo 0 $halo
}

source flow/common/save.tcl
