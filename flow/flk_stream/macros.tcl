# ============================================================================
# macros.tcl : line-buffer banks of flk_stream
# ============================================================================

source flow/common/load.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Banks
# Both stand R0 under the north edge, so that their pins on the south edge
# face the write, read and capture logic below them. The odd bank takes the
# core's north-east corner and the even bank stands west of it.
set banks [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"]
if {[llength $banks] != 2} {
  error "expected two line-buffer macros, found [llength $banks]"
}
set even ""
set odd ""
foreach bank $banks {
  set name [get_full_name $bank]
  if {[string match *u_sram_even* $name]} {
    set even $name
  } elseif {[string match *u_sram_odd* $name]} {
    set odd $name
  } else {
    error "line-buffer macro $name is neither u_sram_even nor u_sram_odd"
  }
}

# Places on the vertical and horizontal track grids
set core [$block getCoreArea]
set master [[$block findInst $odd] getMaster]
set width [expr {[$master getWidth] / $dbu}]
set height [expr {[$master getHeight] / $dbu}]
proc on_grid {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
set odd_x [on_grid [expr {[$core xMax] / $dbu - $::env(FLK_SRAM_EAST_GAP) - $width}] 0.48]
set even_x [on_grid [expr {$odd_x - $::env(FLK_SRAM_GAP) - $width}] 0.48]
set bank_y [on_grid [expr {[$core yMax] / $dbu - $height}] 0.42]

foreach name [list $even $odd] x [list $even_x $odd_x] {
  set location [list [format %.2f $x] [format %.2f $bank_y]]
  place_macro -macro_name $name -location $location -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts "macros: $name at $location"
}

# Keep-outs
cut_rows -halo_width_x $::env(FLK_MACRO_HALO) -halo_width_y $::env(FLK_MACRO_HALO) -row_min_width 20

source flow/common/save.tcl
