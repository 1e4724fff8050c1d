# Zonda-HIX top level: sign-off configuration
include = "signoff/hix_top.limits.toml"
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

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "hix_bank"
lef = "build/hix_bank/views/hix_bank.lef"
gds = "build/hix_bank/final/hix_bank.gds"
lib = { slow = "build/hix_bank/views/hix_bank_slow.lib", typical = "build/hix_bank/views/hix_bank_typical.lib", fast = "build/hix_bank/views/hix_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after the floorplan"

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the core reset is asserted asynchronously and released through the reset synchronizer"
