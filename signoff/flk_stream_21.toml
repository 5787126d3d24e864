# ============================================================================
# flk_stream_21.toml : partition sign-off of release 2.1
# ============================================================================

include = ["signoff/flk_stream.limits.toml", "signoff/flk_stream.clocks.toml", "signoff/flk_stream.common.toml"]
design  = "designs/flk_stream.json"

# Release 2.1: the 130 MHz grade on release 2.0's compact outline
[vars]
layout = "build/flk_stream_21"

[files]
synth = "$layout/1_synth.v"
def   = "$layout/11_eco.def"
gds   = "$layout/flk_stream.gds"
