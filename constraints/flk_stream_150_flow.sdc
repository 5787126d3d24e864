# ============================================================================
# flk_stream_150_flow.sdc : stream partition at 150 MHz, layout flow
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

set core_period      6.667
set core_uncertainty 0.200
set core_budget      4.0

source [file join [file dirname [info script]] flk_stream_flow.sdc]
