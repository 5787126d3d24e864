# ============================================================================
# flk_stream_150_flow.sdc : stream partition at 150 MHz, layout flow
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

# 150 MHz, half a picosecond under the specification's 6.667 ns, so that
# aclk at twice the period stays within its 13.333 ns
set core_period      6.6665
set core_uncertainty 0.200
set core_budget      4.0

source [file join [file dirname [info script]] flk_stream_flow.sdc]
