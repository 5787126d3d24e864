# ============================================================================
# flk_stream_eco1.toml : sign-off of the partition's release 1.1 ECO
# ============================================================================

include = ["signoff/flk_stream.limits.toml", "signoff/flk_stream.clocks.toml", "signoff/flk_stream.common.toml"]
design  = "designs/flk_stream_eco1.json"

[vars]
frozen = "build/flk_stream"
layout = "build/flk_stream_eco1"

# The synthesized netlist is the patched RTL's
[files]
synth = "$layout/1_synth.v"
def   = "$layout/12_fix.def"
gds   = "$layout/flk_stream.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

[frozen]
start  = "$frozen/11_eco.def"
keep   = ["pins", "outline", "placement"]
reason = "release 1.1 is a functional ECO on release 1.0's routed partition, which keeps its pins, outline and every cell's place"

# The fix adds 3 flops and 10 gates and needs no hold buffer. It connects
# to 37 nets (13 new, 24 whose pins change), and the router moved 11 more
# beside them when the ECO was released, so no rerun may touch more nets
# than that run's 48.
[[goal]]
figure = "cells_added"
max    = 13

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 48
