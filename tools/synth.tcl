# ============================================================================
# synth.tcl : synthesis of one level at the slow corner
# ============================================================================

set_thread_count $::env(THREADS)

# Libraries
read_lef -tech $::env(FLK_TECH_LEF)
read_liberty $::env(FLK_STD_LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
# The kit's Liberty bars the scan clock gate, which the RTL's clock gate
# wrapper places on purpose
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Registers keep their names and polarity, so that sign-off can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set read_options [list -top $::env(SYNTH_TOP)]
foreach box $::env(SYNTH_BLACKBOX) {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize
report_results
report_cell_usage > $::env(SYNTH_REPORT)
write_netlist $::env(SYNTH_NETLIST)
