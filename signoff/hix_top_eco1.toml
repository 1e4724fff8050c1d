# Zonda-HIX top level, release 1.1: release 1.0 with the counter ECO
include = ["signoff/hix_top.limits.toml", "signoff/hix_top.common.toml"]
design = "designs/hix_top_eco1.json"

[files]
synth = "build/hix_top_eco1/synth/hix_top.v"
def = "build/hix_top_eco1/final/hix_top.def"
gds = "build/hix_top_eco1/final/hix_top.gds"

[frozen]
start = "build/hix_top/final/hix_top.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The counters clear on read, so the register index, held under the request, now also selects
# their next state in the cycle that takes the read word.
[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_slave.request_index"]
to = ["u_ahb.u_regs.u_corrected.count", "u_ahb.u_regs.u_uncorrectable.count", "u_ahb.u_regs.u_dropped.count"]
reason = "the register index is held while the request is high, and a counter clears on the synchronized request that loads the read word"
