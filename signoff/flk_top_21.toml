# ============================================================================
# flk_top_21.toml : top sign-off of release 2.1
# ============================================================================

include = ["signoff/flk_top.limits.toml", "signoff/flk_top.clocks.toml", "signoff/flk_top.common.toml"]
design  = "designs/flk_top.json"

# Release 2.1: the 130 MHz grade on release 2.0's compact outline
[vars]
layout = "build/flk_top_21"
stream = "build/flk_stream_21"

[files]
synth = "$layout/1_synth.v"
def   = "$layout/11_eco.def"
gds   = "$layout/flk_top.gds"

# The release's partition, and that configuration's run
[[macro]]
name   = "flk_stream"
lef    = "$stream/flk_stream.lef"
gds    = "$stream/flk_stream.gds"
lib    = { slow = "$stream/flk_stream_slow.lib", typical = "$stream/flk_stream_typ.lib", fast = "$stream/flk_stream_fast.lib" }
report = "build/signoff/flk_stream_21/report.json"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# Release 2.1 keeps release 2.0's derivative die of at most 5.6 mm2
[[goal]]
figure = "die_area_um2"
max    = 5600000
