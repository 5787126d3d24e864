# ============================================================================
# image.tcl : layout picture of a stage's DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Signal" visible $::env(IMAGE_SIGNALS)
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)
