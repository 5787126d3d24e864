# ============================================================================
# flk_top_32.toml : top sign-off of release 3.2
# ============================================================================

include = ["signoff/flk_top_150.limits.toml", "signoff/flk_top_150.clocks.toml", "signoff/flk_top.common.toml"]
design  = "designs/flk_top_150.json"

# The 2560 x 1600 run carries whole frames of 16.7 ms, which take about half
# an hour at gate level against the 20 minutes that a run is given
patience = 3

# Release 3.2: the 150 MHz grade with spare cells, on release 3.1's settings
[vars]
layout = "build/flk_top_32"
stream = "build/flk_stream_32"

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
report = "build/signoff/flk_stream_32/report.json"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# Release 3.2 is a drop-in for release 3.1's die of at most 5.6 mm2
[[goal]]
figure = "die_area_um2"
max    = 5600000
