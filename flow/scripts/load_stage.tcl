# A level after a stage (the global "stage"), with its constraints and parasitics, as the stage's
# report and the table of worst paths both read it, so that the two give the same slack.

set routed [expr {$stage in {5_route 6_final}}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc

# constraints
# The port budgets count from the register nearest the mean clock arrival, which the stage's own
# constraint file fixed when the tree was built. On a routed layout the constraints are read again,
# as sign-off reads them, so that the register is chosen from the routed arrivals.
if {$routed} {
  set ::clock_tree_built 1
  read_sdc $::env(HIX_SDC)
}

# parasitics
# Routed stages are extracted and each corner reads the result on its own, because a SPEF read once
# for all corners left the fast corner's hold a few picoseconds off.
if {$stage ne "3_place"} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}
if {$routed} {
  set spef $::env(RESULTS_DIR)/$stage.spef
  if {$stage ne "6_final" || ![file exists $spef]} {
    set spef $::env(REPORTS_DIR)/${stage}.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
