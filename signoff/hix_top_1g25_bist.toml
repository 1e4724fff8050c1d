# Zonda-HIX top level, 1.25 GHz grade: power and static drop in BIST mode, with the bench's bist run as the
# workload (signoff run --only power,ir). Each bank copy counts at the power of the bank's own BIST-mode
# run, which make power-bist writes into the second include.
include = ["signoff/hix_top_1g25.toml", "build/signoff/hix_bank_1g25_bist.power.toml"]

[power]
mode = "bist"
workload = "test=bist,period_ns=0.8"
