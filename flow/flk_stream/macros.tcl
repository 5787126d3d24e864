# ============================================================================
# macros.tcl : line-buffer banks of flk_stream
# ============================================================================

source flow/common/load.tcl

# Banks
# Both stand R0 under the north edge, so that their pins on the south edge
# face the write, read and capture logic below them.
set banks [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"]
if {[llength $banks] != 2} {
  error "expected two line-buffer macros, found [llength $banks]"
}
foreach bank $banks {
  set name [get_full_name $bank]
  if {[string match *u_sram_even* $name]} {
    set location $::env(SRAM_EVEN_XY)
  } elseif {[string match *u_sram_odd* $name]} {
    set location $::env(SRAM_ODD_XY)
  } else {
    error "line-buffer macro $name is neither u_sram_even nor u_sram_odd"
  }
  place_macro -macro_name $name -location $location -orientation R0 -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Keep-outs
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 20

source flow/common/save.tcl
