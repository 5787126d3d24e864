# ============================================================================
# flk_top_eco2.toml : sign-off of the top with the release 1.2 partition
# ============================================================================

include = ["signoff/flk_top.limits.toml", "signoff/flk_top.clocks.toml", "signoff/flk_top.common.toml"]
design  = "designs/flk_top_eco2.json"

[vars]
frozen = "build/flk_top"
layout = "build/flk_top_eco2"
stream = "build/flk_stream_eco2"

# Both ECOs leave the top's own layout as release 1.0's, which make copies
# through release 1.1's stage 12_fix as this ECO's. Only the GDS changes,
# which takes the partition of release 1.2.
[files]
synth = "$frozen/1_synth.v"
def   = "$layout/12_fix.def"
gds   = "$layout/flk_top.gds"

# The partition after its ECO, and that configuration's run
[[macro]]
name   = "flk_stream"
lef    = "$stream/flk_stream.lef"
gds    = "$stream/flk_stream.gds"
lib    = { slow = "$stream/flk_stream_slow.lib", typical = "$stream/flk_stream_typ.lib", fast = "$stream/flk_stream_fast.lib" }
report = "build/signoff/flk_stream_eco2/report.json"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# No [frozen] table: the ECO's top layout is release 1.0's DEF unchanged, and
# the frozen check refuses a start that equals the final layout. The own
# check frozen_top (make signoff-checks ECO=eco2) compares the two DEFs.
