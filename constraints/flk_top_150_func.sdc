# ============================================================================
# flk_top_150_func.sdc : Bansko-FLK top at 150 MHz, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

# 150 MHz, half a picosecond under the specification's 6.667 ns, so that
# aclk at twice the period stays within its 13.333 ns
set core_period      6.6665
set core_uncertainty 0.200
set aclk_uncertainty 0.400

source [file join [file dirname [info script]] flk_top_func.sdc]
