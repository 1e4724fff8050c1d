# Zonda-HIX bank partition: sign-off configuration
include = ["signoff/hix_bank.limits.toml", "signoff/hix_bank.common.toml"]
design = "designs/hix_bank.json"

[files]
synth = "build/hix_bank/synth/hix_bank.v"
def = "build/hix_bank/final/hix_bank.def"
gds = "build/hix_bank/final/hix_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/hix_bank.sdc"]
vars = { HIX_MODE = "func" }

[[mode]]
name = "bist"
sdc = ["constraints/hix_bank.sdc"]
vars = { HIX_MODE = "bist" }

[[mode]]
name = "shift"
sdc = ["constraints/hix_bank.sdc"]
vars = { HIX_MODE = "shift" }
