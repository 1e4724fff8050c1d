# Hold mended by slower thresholds, where setup allows
# A hold buffer costs about three times its fast delay at the slow corner, which the grade's flash
# inputs cannot spare. A cell on the hold path that steps from SLVT to LVT or from LVT to RVT adds a
# few picoseconds at the fast corner and about two and a half times as much at the slow one, so each
# end that misses HIX_ECO_HOLD_MARGIN tries those steps one cell at a time, from the end backwards,
# and keeps a step only if hold gains and no setup path through the cell falls below
# HIX_HOLD_VT_SETUP_MARGIN. Clock network cells are never changed. Each master keeps its footprint.

set hold_margin [expr {[info exists ::env(HIX_ECO_HOLD_MARGIN)] ? $::env(HIX_ECO_HOLD_MARGIN) : 4}]
set setup_floor [expr {[info exists ::env(HIX_HOLD_VT_SETUP_MARGIN)] ? $::env(HIX_HOLD_VT_SETUP_MARGIN) : 2}]
set hold_vt_db [ord::get_db]
set hold_vt_block [ord::get_db_block]

# the next slower master of the same cell, or nothing
proc slower_master {db name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      set master [$db findMaster [string range $name 0 end-[string length $from]]$to]
      return [expr {$master eq "NULL" ? "" : $master}]
    }
  }
  return ""
}

proc worst_setup_through {inst_name} {
  set worst ""
  foreach pin [get_pins -quiet $inst_name/*] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc end_hold {end} {
  set path [lindex [find_timing_paths -path_delay min -to $end] 0]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}

set hold_vt_steps 0
set hold_vt_mended 0
set hold_vt_left 0
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst_name [get_full_name [get_property $pin instance]]
    if {[get_property $pin direction] eq "output" && $inst_name ni $names} {
      lappend names $inst_name
    }
  }
  set hold [end_hold $end]
  foreach inst_name [lreverse $names] {
    if {$hold >= $hold_margin} {
      break
    }
    set inst [$hold_vt_block findInst $inst_name]
    if {$inst eq "NULL" || [string match {*DFF*} [[$inst getMaster] getName]] || [string match {SDF*} [[$inst getMaster] getName]]} {
      continue
    }
    while {$hold < $hold_margin} {
      set old [$inst getMaster]
      set new [slower_master $hold_vt_db [$old getName]]
      if {$new eq ""} {
        break
      }
      $inst swapMaster $new
      set setup [worst_setup_through $inst_name]
      set new_hold [end_hold $end]
      if {$new_hold <= $hold || ($setup ne "" && $setup < $setup_floor)} {
        $inst swapMaster $old
        break
      }
      set hold $new_hold
      incr hold_vt_steps
    }
  }
  if {$hold >= $hold_margin} {
    incr hold_vt_mended
  } else {
    incr hold_vt_left
  }
}
utl::info FLW 945 "hold_vt.tcl: $hold_vt_steps threshold steps, $hold_vt_mended ends mended, $hold_vt_left still under $hold_margin ps of hold"
