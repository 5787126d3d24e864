# ============================================================================
# image.tcl : layout picture of a stage's DEF
# ============================================================================

read_lef $::env(FLK_TECH_LEF)
read_lef $::env(FLK_STD_LEF)
foreach lef $::env(FLK_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)

# Cells, macros, partitions and block pins
# The supply grid is hidden, because at a whole-die scale its straps cover
# the cells. Signal nets stay on, since they carry the block pins' markers,
# and a placed DEF has no signal wires to hide them.
set options {}
foreach {control visible} {
  "Nets/Power"               false
  "Nets/Ground"              false
  "Nets/Signal"              true
  "Instances/Physical/*"     false
  "Misc/Instances/Pins"      false
  "Misc/Instances/Blockages" false
  "Misc/Instances/Names"     true
  "Misc/Scale bar"           true
} {
  lappend options -display_option [list $control $visible]
}

save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE)
