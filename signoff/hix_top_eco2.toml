# Zonda-HIX top level, release 1.2: release 1.1 with the flash response ECO
include = ["signoff/hix_top.limits.toml", "signoff/hix_top.common.toml", "signoff/hix_top.bank.toml", "signoff/hix_top.counters.toml", "signoff/hix_top_eco2.frozen.toml"]
design = "designs/hix_top_eco2.json"

[files]
synth = "build/hix_top_eco2/synth/hix_top.v"
def = "build/hix_top_eco2/final/hix_top.def"
gds = "build/hix_top_eco2/final/hix_top.gds"

# The constraints of 1.1, unchanged
[[mode]]
name = "func"
sdc = ["constraints/hix_top_eco2.sdc"]
vars = { HIX_MODE = "func" }

[[mode]]
name = "bist"
sdc = ["constraints/hix_top_eco2.sdc"]
vars = { HIX_MODE = "bist" }

[[mode]]
name = "shift"
sdc = ["constraints/hix_top_eco2.sdc"]
vars = { HIX_MODE = "shift" }

# The registered transfer's valid flag captures fl_req_ready from the port behind the ECO's own
# clock gate, on the leaf of fl_req_valid, so its edge comes about 56 ps after the mean of the port
# registers. The ready's path from the port, 200 um away, spends that later edge; at the mean it
# would have about 10 ps less than it needs in the flow's extraction (+46.9 ps there with the late
# edge).
[[timing.offset]]
name = ["u_front/u_flash_req.sent_valid$_SDFF_PP0_"]
reason = "clocked behind the ECO's own clock gate, about 56 ps after the other port registers, which the path from fl_req_ready 200 um away spends"

[frozen]
start = "build/hix_top_eco1/final/hix_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ECO bounds, from the synthesized cones of the 321 changed registers and the 8 new flops and clock
# gate (make eco-cones-eco2): 1,269 new cone cells, 1,184 cells in the start's synthesized cones,
# 372 boundary nets (352 register outputs, 19 ports and the clock) and 1,320 nets that the new
# cones read or drive.
# Added: the new cones, and up to one repair buffer on each of their nets. The cones fan out from
# single registers to all 64 ids, which synthesis leaves unbuffered on ideal wires.
[[goal]]
figure = "cells_added"
max = 2589
# Removed: at most the start's cones, with a tenth more for the buffers that layout put into them.
[[goal]]
figure = "cells_removed"
max = 1302
# Resized and moved: only the drivers of the boundary nets may be resized, and a resized cell alone
# may move.
[[goal]]
figure = "cells_resized"
max = 372
[[goal]]
figure = "cells_moved"
max = 372
# Rerouted: every net that the new cones read or drive and one more for each repair buffer
# (1,320 + 1,320), and as many again for neighbours that the router moves.
[[goal]]
figure = "nets_rerouted"
max = 5280
