# ============================================================================
# flk_top.toml : sign-off configuration of the Bansko-FLK top
# ============================================================================

include = ["signoff/flk_top.limits.toml", "signoff/flk_top.clocks.toml", "signoff/flk_top.common.toml"]
design  = "designs/flk_top.json"

[vars]
layout = "build/flk_top"
stream = "build/flk_stream"

[files]
synth = "$layout/1_synth.v"
def   = "$layout/11_eco.def"
gds   = "$layout/flk_top.gds"

# Release 1.0's partition
[[macro]]
name = "flk_stream"
lef  = "$stream/flk_stream.lef"
gds  = "$stream/flk_stream.gds"
lib  = { slow = "$stream/flk_stream_slow.lib", typical = "$stream/flk_stream_typ.lib", fast = "$stream/flk_stream_fast.lib" }
