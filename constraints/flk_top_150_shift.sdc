# ============================================================================
# flk_top_150_shift.sdc : Bansko-FLK top at 150 MHz, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

set core_period      6.667
set core_uncertainty 0.200
set aclk_uncertainty 0.400

source [file join [file dirname [info script]] flk_top_shift.sdc]
