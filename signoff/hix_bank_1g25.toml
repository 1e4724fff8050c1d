# Zonda-HIX bank partition, 1.25 GHz speed grade: sign-off configuration
include = ["signoff/hix_bank_1g25.limits.toml", "signoff/hix_bank.common.toml"]
design = "designs/hix_bank_1g25.json"

[files]
synth = "build/1g25/hix_bank/synth/hix_bank.v"
def = "build/1g25/hix_bank/final/hix_bank.def"
gds = "build/1g25/hix_bank/final/hix_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/hix_bank_1g25.sdc"]
vars = { HIX_MODE = "func" }

[[mode]]
name = "bist"
sdc = ["constraints/hix_bank_1g25.sdc"]
vars = { HIX_MODE = "bist" }

[[mode]]
name = "shift"
sdc = ["constraints/hix_bank_1g25.sdc"]
vars = { HIX_MODE = "shift" }

# a drop-in for the 1.11 GHz part: the ports, pins, pin order and outline of its routed bank
[frozen]
start = "build/hix_bank/final/hix_bank.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade takes the place of the 1.11 GHz bank in the same top floorplan"
