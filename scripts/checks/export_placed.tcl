# ============================================================================
# export_placed.tcl : netlist and estimated parasitics of a placed level
# ============================================================================

# A placed level has no extraction yet. Its netlist and the placement's wire
# estimate stand in for the final views, so that the checks can be tried.
read_lef $::env(FLK_TECH_LEF)
read_lef $::env(FLK_STD_LEF)
foreach lef $::env(EXPORT_LEFS) {
  read_lef $lef
}
foreach lib $::env(EXPORT_LIBS) {
  read_liberty $lib
}
read_def $::env(EXPORT_DEF)
write_verilog $::env(EXPORT_NETLIST)

source $::env(FLK_PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
