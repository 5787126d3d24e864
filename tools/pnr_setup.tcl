# ============================================================================
# pnr_setup.tcl : laypnr settings sourced by every layout stage
# ============================================================================

# No cures for crosstalk
# No limit of the design asks for them, and at the top they put about
# 11,600 buffers on nets into and over the blocks (RSZ-9972), a third of
# the top's cell area, and crowded the wires at the partitions' pins.
set_signoff_parts -noise_cures 0

# Slack beyond the target spent on area and power, where a level asks for it
if {[info exists ::env(FLK_AREA_RECOVERY)] && $::env(FLK_AREA_RECOVERY)} {
  set_opt_config -spend_slack 1
}
