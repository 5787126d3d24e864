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

# Settings of the layout tool itself, if it has any
if {[info exists ::env(PNR_SETUP)] && $::env(PNR_SETUP) ne ""} {
  source $::env(PNR_SETUP)
}

# Constraints and wire values
# Behind the tree, the budgets count from the registers' mean clock arrival
if {![info exists skip_constraints]} {
  read_sdc $::env(FLOW_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
