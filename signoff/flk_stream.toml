# ============================================================================
# flk_stream.toml : sign-off configuration of the stream partition
# ============================================================================

include = ["signoff/flk_stream.limits.toml", "signoff/flk_stream.clocks.toml", "signoff/flk_stream.common.toml"]
design  = "designs/flk_stream.json"

[vars]
layout = "build/flk_stream"

[files]
synth = "$layout/1_synth.v"
def   = "$layout/11_eco.def"
gds   = "$layout/flk_stream.gds"
