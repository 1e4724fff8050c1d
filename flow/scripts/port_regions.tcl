# Port registers at the channel mouths
# At 0.8 ns a flash input keeps 305 ps inside the top, and the clock tree's variation takes about
# 65 ps of it, which leaves too little for the 190 um of channel between the east pins and the spine.
# The key port's clock gates see the same distance from the west pins, and are clocked well ahead of
# their flops. So the registers that face these pins, their clock gates and the logic between them
# and the pins go into the channel mouth next to the pins, and the channel carries the registers'
# other inputs and outputs instead, which have the whole period.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set channel_y [expr {[ord::dbu_to_microns [$die yMax]] / 2}]

proc is_boundary {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]]
    || [string match {ICG*} [$master getName]] || [string match {DLL*} [$master getName]]}
}

# cells reached from NETS through logic alone, forward (fanout) or backward (fanin)
proc cone {nets direction} {
  set found [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getId]] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_boundary $inst] || [dict exists $found [$inst getName]]} {
          continue
        }
        if {($direction eq "forward" && [$iterm isInputSignal]) || ($direction eq "backward" && [$iterm isOutputSignal])} {
          dict set found [$inst getName] $inst
          foreach other [$inst getITerms] {
            if {($direction eq "forward" && [$other isOutputSignal]) || ($direction eq "backward" && [$other isInputSignal])} {
              if {[$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# region NAME X0 X1 Y PORTS REGISTERS: the channel about Y between the partitions, from X0 to X1
proc port_region {name x0 x1 channel_y ports registers} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu [expr {$channel_y - 5.4}]] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu [expr {$channel_y + 5.4}]]
  set group [odb::dbGroup_create $region $name]

  # The soft blockage that keeps logic out of the channel gives way over the region.
  set left [ord::microns_to_dbu $x0]
  set right [ord::microns_to_dbu $x1]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] || [$box xMax] <= $left || [$box xMin] >= $right
        || [$box yMax] < [ord::microns_to_dbu $channel_y] || [$box yMin] > [ord::microns_to_dbu $channel_y]} {
      continue
    }
    set kept {}
    if {[$box xMin] < $left} {
      lappend kept [list [$box xMin] [$box yMin] $left [$box yMax]]
    }
    if {[$box xMax] > $right} {
      lappend kept [list $right [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBlockage_destroy $blockage
    foreach part $kept {
      [odb::dbBlockage_create $block {*}$part] setSoft
    }
  }

  # registers and clock gates
  set members [dict create]
  foreach inst [$block getInsts] {
    foreach pattern $registers {
      if {[string match $pattern [$inst getName]]} {
        dict set members [$inst getName] $inst
        break
      }
    }
  }
  set register_count [dict size $members]
  if {$register_count == 0} {
    utl::error FLW 941 "port_regions.tcl: no register matches the patterns of $name"
  }

  # logic between the ports and those registers, either way
  set in_nets {}
  set out_nets {}
  foreach term [$block getBTerms] {
    foreach pattern $ports {
      if {[string match $pattern [$term getName]] && [$term getNet] ne "NULL"} {
        if {[$term getIoType] eq "INPUT"} {
          lappend in_nets [$term getNet]
        } else {
          lappend out_nets [$term getNet]
        }
        break
      }
    }
  }
  set register_inputs {}
  set register_outputs {}
  dict for {inst_name inst} $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend register_inputs [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        lappend register_outputs [$iterm getNet]
      }
    }
  }
  foreach {from to} [list $in_nets $register_inputs $register_outputs $out_nets] {
    set backward [cone $to backward]
    dict for {inst_name inst} [cone $from forward] {
      if {[dict exists $backward $inst_name]} {
        dict set members $inst_name $inst
      }
    }
  }

  dict for {inst_name inst} $members {
    $group addInst $inst
  }
  utl::info FLW 941 "port_regions.tcl: $register_count registers and [expr {[dict size $members] - $register_count}] cells of their port logic in $name, x $x0 to $x1 um"
}

# flash request and response at the east mouth
port_region flash_ports [expr {$die_width - 30.0}] [expr {$die_width - 4.97}] $channel_y {fl_*} {
  u_front/u_verify.rsp_* u_front/u_verify.fl_rsp_ready* u_front/u_verify.u_gate_rsp.*
  u_front/u_flash_req.fl_req_* u_front/u_flash_req.held_* u_front/u_flash_req.sent_*
  u_front/u_flash_req.u_gate_send.* u_front/u_flash_req.u_gate_sent.* u_front/u_flash_req.u_gate_held.*
  u_front/u_flash_req.fl_idle_seen*
}

# key port and header registers at the west mouth
port_region key_ports 4.97 30.0 $channel_y {key_*} {
  u_front/u_ingest.in_* u_front/u_ingest.key_*_q* u_front/u_ingest.key_ready*
  u_front/u_ingest.u_gate_port* u_front/u_ingest.u_gate_header*
}
