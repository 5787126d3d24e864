# ============================================================================
# load.tcl : libraries, design and constraints for one stage
# ============================================================================

# Libraries
read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# Design
if {$::env(IN_DB) eq ""} {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
} else {
  read_db $::env(IN_DB)
}

# Constraints and wire values
if {![info exists skip_constraints]} {
  read_sdc $::env(FLOW_SDC)
}
source $::env(PLATFORM_DIR)/setRC.tcl
