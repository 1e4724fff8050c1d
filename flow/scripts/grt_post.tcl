# Hold with a small margin, after the repair at global routing
# A scan input's budget leaves its head flop a narrow window between setup and hold. The main repair
# wants HOLD_SLACK_MARGIN there, cannot have it and takes its buffers back, so a second pass aims at
# 3 ps, which covers the drift from these estimates to extraction (1.5 ps on the bank's scan inputs).

# SLVT on the paths that still fail. The swap comes ahead of the hold pass, so that the pass sees
# the final masters, because an SLVT cell is faster at the fast corner too.
if {[info exists ::env(HIX_VT_SWAP)] && $::env(HIX_VT_SWAP) eq "1"} {
  source [file join [file dirname [info script]] vt_swap.tcl]
}

global_route -start_incremental
repair_timing -hold -hold_margin 3 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
