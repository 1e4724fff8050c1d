# Report of a level after a stage, with the DEF for pictures and checks

set stage [expr {[info exists ::env(HIX_STAGE)] ? $::env(HIX_STAGE) : "3_place"}]
source [file join [file dirname [info script]] load_stage.tcl]

# timing
# Setup binds at the slow corner and hold at the fast one, so the worst of both corners is reported.
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock_expanded > $::env(REPORTS_DIR)/${stage}_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > $::env(REPORTS_DIR)/${stage}_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/${stage}_electrical.rpt

# clock tree
# Latency counts from the clock pin. A hardened block's own tree delay comes from its timing view.
if {$stage ne "3_place"} {
  foreach corner $::env(CORNERS) {
    report_clock_latency -clock clk -corner $corner -include_internal_latency -digits 1
  }
  report_clock_skew -clock clk -corner slow -include_internal_latency -digits 1
}

# area
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells 0
set cell_area 0.0
set macro_area 0.0
set partition_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock] && ![string match fake* [$master getName]]} {
    set partition_area [expr {$partition_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match DECAP* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
      incr flops
    }
  }
}
# At the top, utilization counts the room that the partitions leave.
set free_area [expr {$core_area - $partition_area}]
puts [format "area cells %d flops %d cell_um2 %.1f macro_um2 %.1f partition_um2 %.1f core_um2 %.1f utilization_pct %.1f" \
  $cells $flops $cell_area $macro_area $partition_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $free_area}]]

# congestion
# Before global routing, a trial route that is not saved gives the congestion. Later stages keep
# the flow's own congestion report.
if {$stage in {3_place 4_cts}} {
  source $::env(FASTROUTE_TCL)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -congestion_report_file $::env(REPORTS_DIR)/${stage}_congestion.rpt -allow_congestion
}

if {$stage ne "6_final"} {
  write_def $::env(RESULTS_DIR)/$stage.def
}
