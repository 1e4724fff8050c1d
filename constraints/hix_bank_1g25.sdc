# Zonda-HIX bank partition, 1.25 GHz speed grade: the bank's constraints at a core period of 800 ps.
# Every budget follows from the period as the specification's section on the speed grade derives it.
set ::hix_period 800
source [file join [file dirname [info script]] hix_bank.sdc]
