# Zonda-HIX top level, release 1.2: the constraints of release 1.1, unchanged.
source [file join [file dirname [info script]] hix_top_eco1.sdc]
