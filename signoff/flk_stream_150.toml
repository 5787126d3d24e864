# ============================================================================
# flk_stream_150.toml : partition sign-off of the 150 MHz grade
# ============================================================================

include = ["signoff/flk_stream_150.limits.toml", "signoff/flk_stream_150.clocks.toml", "signoff/flk_stream.common.toml"]
design  = "designs/flk_stream_150.json"

# Release 3.0's RTL on release 2.0's compact outline
[vars]
layout = "build/flk_stream_150"

[files]
synth = "$layout/1_synth.v"
def   = "$layout/11_eco.def"
gds   = "$layout/flk_stream.gds"
