# ============================================================================
# load.tcl : libraries, design and constraints for one stage
# ============================================================================

# Libraries
read_lef $::env(FLK_TECH_LEF)
read_lef $::env(FLK_STD_LEF)
foreach lef $::env(FLK_MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLK_LIBS) {
  read_liberty $lib
}

# Design
if {$::env(IN_DB) eq ""} {
  read_verilog $::env(NETLIST)
  link_design $::env(FLK_TOP)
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
  read_sdc $::env(FLK_FLOW_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
source $::env(FLK_PLATFORM_DIR)/setRC.tcl
