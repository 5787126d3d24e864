# ============================================================================
# pdn.tcl : power grid of flk_top
# ============================================================================

source flow/common/load.tcl

# Supplies
# The FIFO macros' array supply VDDARRAY! is joined to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set streams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "flk_stream"} {
    lappend streams [$inst getBBox]
  }
}

# TopMetal2 offset
# A strap across a partition's north or south edge meets the partition's
# TopMetal1 pins over a sliver too thin for a via. The offset therefore
# moves from its setting to the nearest one that keeps every strap, VDD and
# VSS alternating at half the pitch, 1 um clear of those edges.
set core_y [expr {[[$block getCoreArea] yMin] / $dbu}]
set spacing [expr {$::env(FLK_PDN_TM2_PITCH) / 2.0}]
set reach [expr {$::env(FLK_PDN_TM2_WIDTH) / 2.0 + 1.0}]
set tm2_offset ""
for {set step 0} {$step <= $spacing && $tm2_offset eq ""} {incr step} {
  foreach shift [list [expr {$step * 0.5}] [expr {-$step * 0.5}]] {
    set offset [expr {$::env(FLK_PDN_TM2_OFFSET) + $shift}]
    set clear 1
    foreach box $streams {
      foreach edge [list [$box yMin] [$box yMax]] {
        set residue [expr {fmod($edge / $dbu - $core_y - $offset + 100 * $spacing, $spacing)}]
        if {min($residue, $spacing - $residue) < $reach} {
          set clear 0
        }
      }
    }
    if {$clear && $tm2_offset eq ""} {
      set tm2_offset $offset
    }
  }
}
if {$tm2_offset eq ""} {
  error "no TopMetal2 offset keeps the straps off the partitions' edges"
}
puts "pdn: TopMetal2 offset $tm2_offset um"

# Cell rails, TopMetal1 straps and TopMetal2 straps across the die, which
# are the block's supply pins and are fed at their ends on the die edge
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(FLK_PDN_TM1_WIDTH) \
  -pitch $::env(FLK_PDN_TM1_PITCH) -offset $::env(FLK_PDN_TM1_OFFSET)
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(FLK_PDN_TM2_WIDTH) \
  -pitch $::env(FLK_PDN_TM2_PITCH) -offset $tm2_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Strip between the partitions and the east edge
# The rows there hold the buffers of the pixel and Mvid ports and would be
# dropped for want of a strap. A TopMetal1 strap is cut back about 3.6 um from
# a partition, which leaves no room for a pair in the 8.6 um strip, so the
# strip gets a narrow Metal4 pair, joined to the rails and to TopMetal2.
set east 0.0
foreach box $streams {
  set east [expr {max($east, [$box xMax] / $dbu)}]
}
set core_x [expr {[[$block getCoreArea] xMin] / $dbu}]
add_pdn_stripe -grid core -layer Metal4 -width 1.0 -spacing 1.0 -pitch 100.0 \
  -offset [expr {$east + 2.8 - $core_x}] -number_of_straps 1
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 TopMetal2}

# Channel between the FIFO slice columns
# Only a VDD TopMetal1 strap lands in the 40 um channel, since the VSS ones
# fall on the slices, so the channel's VSS rails were fed through the
# slices' own pins (1.69% of drop at 150 MHz). PDN_FIFO_CHANNEL_PAIR puts a
# Metal4 pair there, joined to the rails and to TopMetal2, clear of the
# TopMetal1 strap.
if {$::env(FLK_PDN_FIFO_CHANNEL_PAIR)} {
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
      set box [$inst getBBox]
      dict set columns [$box xMin] [$box xMax]
    }
  }
  set edges [lsort -integer [dict keys $columns]]
  set channel_west [expr {[dict get $columns [lindex $edges 0]] / $dbu}]
  set channel_east [expr {[lindex $edges end] / $dbu}]
  if {[llength $edges] != 2 || $channel_east - $channel_west < 20.0} {
    error "pdn: no channel between two FIFO slice columns"
  }
  add_pdn_stripe -grid core -layer Metal4 -width 1.0 -spacing 1.0 -pitch 100.0 \
    -offset [expr {$channel_west + 8.0 - $core_x}] -number_of_straps 1
}

# Partitions, joined from TopMetal2 to their TopMetal1 supply pins
define_pdn_grid -name streams -macro -cells flk_stream -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid streams -layers {TopMetal1 TopMetal2}

# FIFO slices, with Metal5 straps across their Metal4 supply pins
define_pdn_grid -name fifo -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid fifo -layer Metal5 -width $::env(FLK_PDN_M5_WIDTH) \
  -pitch $::env(FLK_PDN_M5_PITCH) -offset $::env(FLK_PDN_M5_OFFSET)
add_pdn_connect -grid fifo -layers {Metal4 Metal5}
add_pdn_connect -grid fifo -layers {Metal5 TopMetal1}

pdngen

# Connection check of both supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

source flow/common/save.tcl
