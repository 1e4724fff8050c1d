# Zonda-HIX top level, release 1.0: sign-off configuration
include = ["signoff/hix_top.limits.toml", "signoff/hix_top.common.toml", "signoff/hix_top.bank.toml"]
design = "designs/hix_top.json"

[files]
synth = "build/hix_top/synth/hix_top.v"
def = "build/hix_top/final/hix_top.def"
gds = "build/hix_top/final/hix_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/hix_top.sdc"]
vars = { HIX_MODE = "func" }

[[mode]]
name = "bist"
sdc = ["constraints/hix_top.sdc"]
vars = { HIX_MODE = "bist" }

[[mode]]
name = "shift"
sdc = ["constraints/hix_top.sdc"]
vars = { HIX_MODE = "shift" }
