# Setup repair at placement
# The stock flow repairs only slew and load here and leaves setup to the tree stage. We repair setup
# now, on ideal clocks, so the placed database is the one we judge. Hold waits for the tree.

# Repair settings that only the router has stay in a hook of the tool set (HIX_REPAIR_HOOK).
if {[info exists ::env(HIX_REPAIR_HOOK)] && $::env(HIX_REPAIR_HOOK) ne ""} {
  source $::env(HIX_REPAIR_HOOK)
}

estimate_parasitics -placement
repair_timing_helper -setup

# SLVT on the paths that still fail
if {[info exists ::env(HIX_VT_SWAP)] && $::env(HIX_VT_SWAP) eq "1"} {
  source [file join [file dirname [info script]] vt_swap.tcl]
}
