# ============================================================================
# flk_stream_32.toml : partition sign-off of release 3.2
# ============================================================================

include = ["signoff/flk_stream_150.limits.toml", "signoff/flk_stream_150.clocks.toml", "signoff/flk_stream.common.toml"]
design  = "designs/flk_stream_150.json"

# The 2560 x 1600 run carries whole frames of 16.7 ms, which take about half
# an hour at gate level against the 20 minutes that a run is given
patience = 3

# Release 3.2: the 150 MHz grade with spare cells, on release 3.1's settings
[vars]
layout = "build/flk_stream_32"

[files]
synth = "$layout/1_synth.v"
def   = "$layout/11_eco.def"
gds   = "$layout/flk_stream.gds"
