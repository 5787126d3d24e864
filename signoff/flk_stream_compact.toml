# ============================================================================
# flk_stream_compact.toml : partition sign-off of release 2.0
# ============================================================================

include = ["signoff/flk_stream.limits.toml", "signoff/flk_stream.clocks.toml", "signoff/flk_stream.common.toml"]
design  = "designs/flk_stream_eco2.json"

# Release 1.2's RTL, laid out anew on the compact outline
[vars]
layout = "build/flk_stream_compact"

[files]
synth = "$layout/1_synth.v"
def   = "$layout/11_eco.def"
gds   = "$layout/flk_stream.gds"
