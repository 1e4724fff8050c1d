# Zonda-HIX top level, release 1.1: release 1.0 with the counter ECO
include = ["signoff/hix_top.limits.toml", "signoff/hix_top.common.toml", "signoff/hix_top.bank.toml", "signoff/hix_top.counters.toml", "signoff/hix_top_eco1.frozen.toml"]
design = "designs/hix_top_eco1.json"

[files]
synth = "build/hix_top_eco1/synth/hix_top.v"
def = "build/hix_top_eco1/final/hix_top.def"
gds = "build/hix_top_eco1/final/hix_top.gds"

# The constraints of 1.0 with one exception for the ECO
[[mode]]
name = "func"
sdc = ["constraints/hix_top_eco1.sdc"]
vars = { HIX_MODE = "func" }

[[mode]]
name = "bist"
sdc = ["constraints/hix_top_eco1.sdc"]
vars = { HIX_MODE = "bist" }

[[mode]]
name = "shift"
sdc = ["constraints/hix_top_eco1.sdc"]
vars = { HIX_MODE = "shift" }

[frozen]
start = "build/hix_top/final/hix_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ECO bounds, from the synthesized cones of the 105 changed registers and clock gates (make eco-cones):
# 433 new cone cells, 408 cells in the start's synthesized cones, and 135 boundary nets (118 register
# outputs and 17 ports) that the new cones read.
# Added: the new cones and up to one repair buffer for every 20 of their cells.
[[goal]]
figure = "cells_added"
max = 455
# Removed: at most the start's cones, with a tenth more for the buffers that layout put into them.
[[goal]]
figure = "cells_removed"
max = 449
# Resized and moved: only the drivers of the boundary nets may be resized, and a resized cell alone
# may move.
[[goal]]
figure = "cells_resized"
max = 135
[[goal]]
figure = "cells_moved"
max = 135
# Rerouted: the nets of the new cones and of their boundaries (433 + 135), and as many again for
# neighbours that the router moves.
[[goal]]
figure = "nets_rerouted"
max = 1136
