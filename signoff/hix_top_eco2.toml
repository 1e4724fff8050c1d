# Zonda-HIX top level, release 1.2: release 1.1 with the flash response ECO
include = ["signoff/hix_top.limits.toml", "signoff/hix_top.common.toml", "signoff/hix_top_eco2.frozen.toml"]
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

[frozen]
start = "build/hix_top_eco1/final/hix_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The counters of release 1.1 clear on read, so the register index, held under the request, also
# selects their next state and opens their clock gates in the cycle that takes the read word.
[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_slave.request_index"]
to = ["u_ahb.u_regs.u_corrected.count", "u_ahb.u_regs.u_uncorrectable.count", "u_ahb.u_regs.u_dropped.count",
      "u_ahb.u_regs.u_corrected.u_count_gate.u_icg.ENA", "u_ahb.u_regs.u_uncorrectable.u_count_gate.u_icg.ENA",
      "u_ahb.u_regs.u_dropped.u_count_gate.u_icg.ENA"]
reason = "the register index is held while the request is high, and a counter clears, with its clock gate open, on the synchronized request that loads the read word"
