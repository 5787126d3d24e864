# ============================================================================
# cts.tcl : clock trees, early macro clocks and repair
# ============================================================================

source flow/common/load.tcl
source flow/common/clock_procs.tcl

set_routing_layers -signal $::env(FLK_ROUTING_LAYERS)
set_dont_use {sg13g2_buf_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# SRAM clock pins off the tree
# The macros' clock pins are joined to an earlier node once the tree stands
# (offset schedule), so the tree builder must not balance them.
set early_pins {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    lappend early_pins [list [$inst getName] $name [$net getName] [list [$net getName]]]
    $iterm disconnect
  }
}

# Partition clock pins off the tree
# Each is joined to a node of its own that leads the level's registers by
# the partition's insertion from the pin, so that the partition's registers
# meet the level's own.
foreach inst [$block getInsts] {
  if {![is_partition [$inst getMaster]]} {
    continue
  }
  foreach name $::env(FLK_BLOCK_EARLY_PINS) {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    lappend early_pins [list [$inst getName] $name [$net getName] [list [$net getName] [$inst getName]]]
    $iterm disconnect
  }
}

# Trees
# Liberty's fanout limit of 8 binds the leaves too. The clock muxes are
# not copied, so that each clock keeps one node behind its mux.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -max_skew $::env(FLK_CTS_MAX_SKEW) -buf_list $::env(FLK_CTS_BUFFERS) -no_gate_clones
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/common/early_clock.tcl
set database [$block getDataBase]

# Scan clock to the clock muxes
# No tree is built on scan_clk, which reaches the four clock muxes as a
# plain net. Its port buffer is made strong and its net kept from repair,
# which else strung weak buffers on it and made core_clk 1.2 ns late in
# shift.
foreach port $::env(FLK_SCAN_CLOCK_PORTS) {
  set net [$block findNet $port]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst swapMaster [$database findMaster $::env(FLK_SCAN_CLOCK_BUFFER)]
      set out [[$inst findITerm X] getNet]
      $out setSigType CLOCK
      set_dont_touch [get_nets [$out getName]]
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

if {$::env(FLK_CTS_BALANCE) ne ""} {
  source flow/common/balance.tcl
}
global_connect

# Budgets against the built tree, then repair
set ::clock_tree_built 1
read_sdc $::env(FLK_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(FLK_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(FLK_HOLD_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
source flow/common/report.tcl
source flow/common/save.tcl
