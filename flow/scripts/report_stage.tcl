# Report of a level after a stage, with the DEF for pictures and checks

set stage [expr {[info exists ::env(HIX_STAGE)] ? $::env(HIX_STAGE) : "3_place"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
if {$stage ne "3_place"} {
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement

# timing
# Setup binds at the slow corner and hold at the fast one, so the worst of both corners is reported.
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock_expanded > $::env(REPORTS_DIR)/${stage}_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack > $::env(REPORTS_DIR)/${stage}_hold_fast.rpt

# area
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells 0
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
      incr flops
    }
  }
}
puts [format "area cells %d flops %d cell_um2 %.1f macro_um2 %.1f core_um2 %.1f utilization_pct %.1f" \
  $cells $flops $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# congestion from a trial global route, not saved
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $::env(REPORTS_DIR)/${stage}_congestion.rpt -allow_congestion

write_def $::env(RESULTS_DIR)/$stage.def
