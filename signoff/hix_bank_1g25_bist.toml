# Zonda-HIX bank partition, 1.25 GHz grade: power and static drop in BIST mode, with the bench's bist run as the
# workload (signoff run --only power,ir)
include = ["signoff/hix_bank_1g25.toml"]

[power]
mode = "bist"
workload = "test=bist,period_ns=0.8"
