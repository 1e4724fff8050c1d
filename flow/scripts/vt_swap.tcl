# Swap of data-path cells to SLVT where setup slack asks for it

if {![info exists ::env(HIX_VT_SWAP)] || $::env(HIX_VT_SWAP) ne "1"} {
  return
}

# settings
set swap_margin_ps 0
if {[info exists ::env(HIX_VT_SWAP_MARGIN)] && $::env(HIX_VT_SWAP_MARGIN) ne ""} {
  set swap_margin_ps $::env(HIX_VT_SWAP_MARGIN)
}
set swap_limit_pct 25
if {[info exists ::env(HIX_VT_SWAP_LIMIT_PCT)] && $::env(HIX_VT_SWAP_LIMIT_PCT) ne ""} {
  set swap_limit_pct $::env(HIX_VT_SWAP_LIMIT_PCT)
}
if {![string is double -strict $swap_margin_ps] || ![string is double -strict $swap_limit_pct]
    || $swap_limit_pct < 0 || $swap_limit_pct > 100} {
  utl::error FLW 938 "vt_swap.tcl: HIX_VT_SWAP_MARGIN ($swap_margin_ps) must be a number of ps and\
    HIX_VT_SWAP_LIMIT_PCT ($swap_limit_pct) a share from 0 to 100"
}
set swap_margin [sta::time_sta_ui [expr {$swap_margin_ps * 1e-12}]]
set swap_scene [get_scenes slow]
set swap_db [ord::get_db]
set swap_block [ord::get_db_block]

# The flow must have read the SLVT LEF and Liberty from the floorplan on, or nothing can be swapped.
set swap_slvt_masters 0
foreach library [$swap_db getLibs] {
  foreach master [$library getMasters] {
    if {[string match *_SL [$master getName]]} {
      incr swap_slvt_masters
    }
  }
}
if {$swap_slvt_masters == 0 || [llength [get_lib_cells -quiet *_SL]] == 0} {
  utl::error FLW 939 "vt_swap.tcl: SLVT is missing ($swap_slvt_masters masters in the database,\
    [llength [get_lib_cells -quiet *_SL]] Liberty cells). ASAP7_USE_VT must name SLVT."
}

# worst and total setup slack in ps
proc vt_swap_slack {scene} {
  return [list [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
}

# Standard cells and SLVT cells counted as the SLVT share check counts them, without blocks, taps,
# fillers and decaps.
proc vt_swap_share {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# hold at the fast corner, for the summary
proc vt_swap_hold {} {
  if {"fast" ni $::env(CORNERS)} {
    return "none"
  }
  return [format "%.1f ps" [expr {[sta::worst_slack_scene [get_scenes fast] min] * 1e12}]]
}

# clock network
# Buffers, inverters and gates from each clock's sources down to the register clock pins stay as
# they are, so the tree keeps its balance.
set swap_clock_cells [dict create]
set swap_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend swap_nets {*}[get_nets -quiet -of_objects $source]
  }
}
while {[llength $swap_nets]} {
  set next_nets {}
  foreach net $swap_nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set inst [get_property $pin instance]
      set name [get_full_name $inst]
      if {[dict exists $swap_clock_cells $name] || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        continue
      }
      if {[get_property $inst is_sequential] && ![get_property $inst is_clock_gate]} {
        continue
      }
      dict set swap_clock_cells $name 1
      foreach output [get_pins -quiet -of_objects $inst -filter "direction==output"] {
        lappend next_nets {*}[get_nets -quiet -of_objects $output]
      }
    }
  }
  set swap_nets $next_nets
}

# starting point
set swap_start [clock milliseconds]
lassign [vt_swap_slack $swap_scene] swap_wns swap_tns
lassign [vt_swap_share $swap_block] swap_cells swap_slvt
set swap_first [list $swap_wns $swap_tns $swap_slvt [vt_swap_hold]]
set swap_twins [dict create]
set swap_round 0
set swap_total 0

# rounds
# Each round takes the failing ends, worst first, and gives each end its two cells of largest delay
# summed over all failing ends, counting those that an earlier end of the round took already.
while {1} {
  if {$swap_wns >= $swap_margin_ps} {
    set swap_reason "the worst slack reached the margin"
    break
  }
  set room [expr {int(floor($swap_cells * $swap_limit_pct / 100.0)) - $swap_slvt}]
  if {$room <= 0} {
    set swap_reason "SLVT reached the limit"
    break
  }

  # contribution of each candidate on the failing paths
  set ends [find_timing_paths -path_delay max -scenes $swap_scene -slack_max $swap_margin -sort_by_slack \
    -group_path_count 2000 -endpoint_path_count 1]
  set score [dict create]
  set instances [dict create]
  set end_cells {}
  foreach end $ends {
    set cells {}
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne ""} {
        set delay [expr {$arrival - $previous}]
      } elseif {[$end source_clk] ne "NULL"} {
        # The launch edge is not among the points, so a register's clock-to-output delay is taken as
        # its output's arrival past the last edge of the clock.
        set latency [sta::time_sta_ui [$end source_clk_latency]]
        set delay [expr {fmod($arrival - $latency, [get_property [$end source_clk] period] / 2.0)}]
      } else {
        set delay 0
      }
      set previous $arrival
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_property $pin instance]
      set name [get_full_name $inst]
      if {[dict exists $swap_clock_cells $name]} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      set master [$db_inst getMaster]
      set master_name [$master getName]
      if {![dict exists $swap_twins $master_name]} {
        # same stem, same size and site, and timing at every corner
        set twin NULL
        if {[regexp {^(.+_)(R|L)$} $master_name -> stem]} {
          set twin [$swap_db findMaster ${stem}SL]
          if {$twin ne "NULL" && ([$twin getWidth] != [$master getWidth]
              || [$twin getHeight] != [$master getHeight]
              || [[$twin getSite] getName] ne [[$master getSite] getName]
              || [llength [get_lib_cells -quiet ${stem}SL]] < [llength [get_lib_cells -quiet $master_name]])} {
            set twin NULL
          }
        }
        dict set swap_twins $master_name $twin
      }
      if {[dict get $swap_twins $master_name] eq "NULL" || [$db_inst isDoNotTouch]} {
        continue
      }
      dict set instances $name $db_inst
      dict set score $name [expr {[dict exists $score $name] ? [dict get $score $name] + $delay : $delay}]
      lappend cells $name
    }
    lappend end_cells $cells
  }

  # picks
  set picked [dict create]
  foreach cells $end_cells {
    set taken 0
    set ranked {}
    foreach name [lsort -unique $cells] {
      if {[dict exists $picked $name]} {
        incr taken
      } else {
        lappend ranked [list $name [dict get $score $name]]
      }
    }
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
      if {$taken >= 2 || [dict size $picked] >= $room} {
        break
      }
      dict set picked [lindex $entry 0] 1
      incr taken
    }
    if {[dict size $picked] >= $room} {
      break
    }
  }
  if {[dict size $picked] == 0} {
    set swap_reason "no cell on the failing paths is left to swap"
    break
  }

  # swap and time again
  set undo {}
  foreach name [dict keys $picked] {
    set db_inst [dict get $instances $name]
    set master [$db_inst getMaster]
    if {[$db_inst swapMaster [dict get $swap_twins [$master getName]]]} {
      lappend undo $db_inst $master
    }
  }
  incr swap_round
  set swapped [expr {[llength $undo] / 2}]
  lassign [vt_swap_slack $swap_scene] wns tns

  # A round counts when the worst slack gains a tenth of a picosecond, or holds while the total
  # gains as much. Any other round is taken back, so it spends no SLVT.
  if {!($wns > $swap_wns + 0.1 || ($wns > $swap_wns - 0.1 && $tns > $swap_tns + 0.1))} {
    foreach {db_inst master} $undo {
      $db_inst swapMaster $master
    }
    utl::info FLW 936 [format "vt_swap.tcl: round %d gained nothing, its %d cells taken back (WNS %.1f ps, TNS %.1f ps at slow)" \
      $swap_round $swapped $wns $tns]
    set swap_reason "round $swap_round gained nothing"
    break
  }
  set swap_wns $wns
  set swap_tns $tns
  incr swap_slvt $swapped
  incr swap_total $swapped
  utl::info FLW 936 [format "vt_swap.tcl: round %d, %d cells to SLVT, SLVT %.2f%% of %d cells, WNS %.1f ps, TNS %.1f ps at slow" \
    $swap_round $swapped [expr {100.0 * $swap_slvt / $swap_cells}] $swap_cells $swap_wns $swap_tns]
}

lassign $swap_first wns tns slvt hold
utl::info FLW 937 [format "vt_swap.tcl: %d cells to SLVT in %d rounds (%s), SLVT %.2f%% to %.2f%% of %d cells (limit %s%%), WNS %.1f to %.1f ps and TNS %.1f to %.1f ps at slow (margin %s ps), hold at fast %s to %s, %.1f s" \
  $swap_total $swap_round $swap_reason [expr {100.0 * $slvt / $swap_cells}] \
  [expr {100.0 * $swap_slvt / $swap_cells}] $swap_cells $swap_limit_pct $wns $swap_wns $tns $swap_tns \
  $swap_margin_ps $hold [vt_swap_hold] [expr {([clock milliseconds] - $swap_start) / 1000.0}]]
