# Zonda-HIX top level, 1.25 GHz speed grade: the constraints of release 1.2 at a core period of
# 800 ps. The key, result, flash and AHB budgets stay the specification's in ps; the others follow
# from the period, as the specification's section on the speed grade derives them.
set ::hix_period 800
source [file join [file dirname [info script]] hix_top_eco2.sdc]
