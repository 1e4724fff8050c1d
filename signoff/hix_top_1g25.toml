# Zonda-HIX top level, 1.25 GHz speed grade: release 1.2 laid out afresh at a core period of 0.8 ns
include = ["signoff/hix_top_1g25.limits.toml", "signoff/hix_top.common.toml", "signoff/hix_top.counters.toml"]
design = "designs/hix_top_1g25.json"

[files]
synth = "build/1g25/hix_top/synth/hix_top.v"
def = "build/1g25/hix_top/final/hix_top.def"
gds = "build/1g25/hix_top/final/hix_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/hix_top_1g25.sdc"]
vars = { HIX_MODE = "func" }

[[mode]]
name = "bist"
sdc = ["constraints/hix_top_1g25.sdc"]
vars = { HIX_MODE = "bist" }

[[mode]]
name = "shift"
sdc = ["constraints/hix_top_1g25.sdc"]
vars = { HIX_MODE = "shift" }

# the grade's bank partition, signed off on its own first
[[macro]]
name = "hix_bank"
lef = "build/1g25/hix_bank/views/hix_bank.lef"
gds = "build/1g25/hix_bank/final/hix_bank.gds"
lib = { slow = "build/1g25/hix_bank/views/hix_bank_slow.lib", typical = "build/1g25/hix_bank/views/hix_bank_typical.lib", fast = "build/1g25/hix_bank/views/hix_bank_fast.lib" }
report = "build/signoff/hix_bank_1g25/report.json"

# a drop-in for the 1.11 GHz part: the ports, pins, pin order and outline of release 1.2's routed top
[frozen]
start = "build/hix_top_eco2/final/hix_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade takes the place of the 1.11 GHz top in the same chip floorplan"
