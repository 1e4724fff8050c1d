# Zonda-HIX bank partition, 1.11 GHz part: power and static drop in BIST mode, with the bench's bist run as the
# workload (signoff run --only power,ir)
include = ["signoff/hix_bank.toml"]

[power]
mode = "bist"
workload = "test=bist"
