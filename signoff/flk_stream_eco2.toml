# ============================================================================
# flk_stream_eco2.toml : sign-off of the partition's release 1.2 ECO
# ============================================================================

include = ["signoff/flk_stream.limits.toml", "signoff/flk_stream.clocks.toml", "signoff/flk_stream.common.toml"]
design  = "designs/flk_stream_eco2.json"

[vars]
frozen = "build/flk_stream_eco1"
layout = "build/flk_stream_eco2"

# The synthesized netlist is the patched RTL's
[files]
synth = "$layout/1_synth.v"
def   = "$layout/12_fix.def"
gds   = "$layout/flk_stream.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# Release 1.2 starts from release 1.1's routed partition. The change adds
# cells, so it is not metal-only and the base layers are not kept.

[frozen]
start  = "$frozen/12_fix.def"
keep   = ["pins", "outline", "placement"]
reason = "release 1.2 is a functional ECO on release 1.1's routed partition, which keeps its pins, outline and every cell's place"

# Goals from the netlist difference of the RTL change, set before the first
# run. The odd bank's bit 31 takes line_mark = wr_line_start_q & !line_flag
# (a nor2b on release 1.1's gated flag), a new flop odd_mark_q captures it,
# and the realign register's next state gains
# ok & (!read_first_q2 & even_start_q | odd_mark_q) with a nor2b, an or2 and
# an a21o whose B1 input keeps release 1.1's term. With no hold buffer that
# is 5 cells added and none removed, resized or moved. 16 nets change pins:
# the 5 new nets, and the gated odd flag, wr_line_start_q, the odd bank's
# read bit 31, the clock, reset and scan enable that the new flop joins,
# the output of the flop it follows on the scan chain, read_first_q2,
# even_start_q, the read-valid net and release 1.1's term. The router may
# also move a neighbouring net where a new wire or a new pin's access
# crosses it, allowed once for each of the new cells' 19 pins, so 35 nets
# at most are routed again.
[[goal]]
figure = "cells_added"
max    = 5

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
max    = 35
