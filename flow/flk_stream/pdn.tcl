# ============================================================================
# pdn.tcl : power grid of flk_stream
# ============================================================================

source flow/common/load.tcl

# Supplies
# The macros' array supply VDDARRAY! is joined to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and TopMetal1 straps, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(FLK_PDN_TM1_WIDTH) \
  -pitch $::env(FLK_PDN_TM1_PITCH) -offset $::env(FLK_PDN_TM1_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Line-buffer banks
# Metal5 straps cross the banks' upright Metal4 supply pins, both the short
# VDD! pins of the periphery (below 47 um) and the VDDARRAY! pins above.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid banks -layer Metal5 -width $::env(FLK_PDN_M5_WIDTH) \
  -pitch $::env(FLK_PDN_M5_PITCH) -offset $::env(FLK_PDN_M5_OFFSET)
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

# Connection check of both supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

source flow/common/save.tcl
