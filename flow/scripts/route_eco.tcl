# Hold ECO on the routed wires
# Extraction after detailed routing reads hold a few picoseconds worse than the global route's
# estimate did, mostly on scan inputs, whose head flops have a narrow window. We extract, repair hold
# against HIX_ECO_HOLD_MARGIN, place only the new buffers and reroute only the nets they touch.
set margin [expr {[info exists ::env(HIX_ECO_HOLD_MARGIN)] ? $::env(HIX_ECO_HOLD_MARGIN) : 4}]
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef

proc hix_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

hix_extract $spef
set hold_before [sta::worst_slack -min]
set setup_before [sta::worst_slack -max]
utl::info FLW 931 [format "route_eco.tcl: extracted worst hold %.1f ps, setup %.1f ps" $hold_before $setup_before]

# setup on the extracted wires
# The speed grade takes surplus hold buffers off its failing setup paths and routes their nets again,
# then mends the last misses by swapping masters to SLVT, which changes no footprint or pin and
# leaves every wire as it stands. Its hold misses then take slower thresholds where setup allows,
# and the hold repair below sees all of it. The port budgets count from the register nearest the
# mean clock arrival, which the stage's constraints fixed before routing moved the tree's arrivals,
# so the grade reads its constraints again first, as sign-off reads them on the routed layout.
if {[info exists ::env(HIX_HOLD_TRIM)] && $::env(HIX_HOLD_TRIM) eq "1"} {
  set ::clock_tree_built 1
  read_sdc $::env(HIX_SDC)
  set_propagated_clock [all_clocks]
  set setup_before [sta::worst_slack -max]
  utl::info FLW 946 [format "route_eco.tcl: constraints read again, worst hold %.1f ps, setup %.1f ps" \
    [sta::worst_slack -min] $setup_before]
}
if {[info exists ::env(HIX_HOLD_TRIM)] && $::env(HIX_HOLD_TRIM) eq "1" && $setup_before < 0} {
  global_route -start_incremental
  source [file join [file dirname [info script]] hold_trim.tcl]
  set trimmed 0
  foreach name [lsort -unique $::hix_trim_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr trimmed
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_trim.rpt
  detailed_route {*}$::all_args
  hix_extract $spef
  utl::info FLW 944 [format "route_eco.tcl: %d nets routed again, extracted worst hold %.1f ps, setup %.1f ps" \
    $trimmed [sta::worst_slack -min] [sta::worst_slack -max]]
}
if {[info exists ::env(HIX_VT_SWAP)] && $::env(HIX_VT_SWAP) eq "1"} {
  source [file join [file dirname [info script]] vt_swap.tcl]
}
if {[info exists ::env(HIX_HOLD_TRIM)] && $::env(HIX_HOLD_TRIM) eq "1"} {
  source [file join [file dirname [info script]] hold_vt.tcl]
}
set hold_before [sta::worst_slack -min]

if {$hold_before < $margin} {
  set old_insts [dict create]
  foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] [$inst getPlacementStatus]
  }

  global_route -start_incremental

  # hold buffers in front of the failing ends
  # The repair's own hold pass gives up on ends such as a scan input's head flop (RSZ-0064) and
  # spends its buffers on paths that share their cells with setup-critical ones, so each failing
  # end gets one buffer in front of its own pin, where setup allows it.
  set count 0
  set skipped 0
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set setup [find_timing_paths -path_delay max -to $pin]
    utl::info FLW 935 [format "route_eco.tcl: %s hold %.1f ps, setup %s" [get_full_name $pin] [get_property $path slack] [expr {$setup eq "" ? "none" : [get_property $setup slack]}]]
    if {$setup ne "" && [get_property $setup slack] < 30} {
      incr skipped
      continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name eco_hold -net_name eco_hold
    incr count
  }
  utl::info FLW 934 "route_eco.tcl: $count hold buffers put in front of ends, $skipped ends left for want of setup slack"

  # legalize the new buffers only
  foreach inst [$block getInsts] {
    if {[dict exists $old_insts [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_insts $name]} {
      $inst setPlacementStatus [dict get $old_insts $name]
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched $net
      }
    }
  }
  set touched [lsort -unique $touched]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 932 "route_eco.tcl: [llength $touched] nets rerouted"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  detailed_route {*}$::all_args

  hix_extract $spef
  utl::info FLW 933 [format "route_eco.tcl: after the ECO worst hold %.1f ps, setup %.1f ps" \
    [sta::worst_slack -min] [sta::worst_slack -max]]
}
