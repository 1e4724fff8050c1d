# Zonda-HIX top level, 1.11 GHz part: the bank partition as its layout and views give it

[[macro]]
name = "hix_bank"
lef = "build/hix_bank/views/hix_bank.lef"
gds = "build/hix_bank/final/hix_bank.gds"
lib = { slow = "build/hix_bank/views/hix_bank_slow.lib", typical = "build/hix_bank/views/hix_bank_typical.lib", fast = "build/hix_bank/views/hix_bank_fast.lib" }
