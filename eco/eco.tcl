# ECO on a routed top (HIX_ECO_START)
# The changed registers' new cones come from the synthesized patched RTL (HIX_ECO_CONES). They go
# into the routed database in place of the old ones, and only the new and resized cells move.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HIX_ECO_START)
read_sdc $::env(HIX_ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_thread_count $::env(NUM_CORES)

set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(HIX_ECO_NAME)
source $::env(HIX_ECO_CONES)

# settings of one ECO, whose defaults are those that ECO 1 was built with
set place_from all
set first_setup_margin 30
if {[info exists ::env(HIX_ECO_SETTINGS)] && [file exists $::env(HIX_ECO_SETTINGS)]} {
  source $::env(HIX_ECO_SETTINGS)
}

proc extract_and_time {label} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_$label.spef
  write_spef $spef
  read_spef $spef
  utl::info FLW 951 [format "eco.tcl: %s: worst setup %.1f ps, hold %.1f ps, total negative setup %.1f ps" \
    $label [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -max]]
}

extract_and_time start

# start state
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation]]
}

# start cells that moved since the start
proc moved_cells {label} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [$inst getLocation] ne [lindex [dict get $::start_cells $name] 2]} {
      lappend moved $name
    }
  }
  utl::info FLW 960 "eco.tcl: $label: [llength $moved] start cells moved [lrange $moved 0 9]"
  return $moved
}

# boundaries of the new cones in the routed database
# A register output keeps its net; a port is taken behind its input buffer, where the logic reads it.
set nets [dict create]
set clock_boundaries {}
foreach entry $eco_boundary {
  lassign $entry name kind ref pin
  if {$kind eq "clock"} {
    lappend clock_boundaries $name
    continue
  }
  switch $kind {
    pin {
      set inst [$block findInst $ref]
      if {$inst eq "NULL"} { utl::error FLW 952 "eco.tcl: no instance $ref in the routed top" }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $ref] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          set net [[$buffer findITerm Y] getNet]
        }
      }
    }
    default { utl::error FLW 953 "eco.tcl: boundary $name of kind $kind" }
  }
  if {$net eq "NULL"} { utl::error FLW 954 "eco.tcl: boundary $ref $pin has no net" }
  dict set nets $name $net
}
set boundary_nets [dict values $nets]

# the old cones lose their ends
set old_nets {}
foreach entry $eco_endpoints {
  lassign $entry inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
}
set old_net_names [lmap net $old_nets {$net getName}]
set boundary_net_names [lmap net $boundary_nets {$net getName}]

# new cells and nets
global_route -start_incremental
set new_insts {}
set new_flops {}
set new_gates {}
foreach entry $eco_cells {
  lassign $entry name master_name connections
  # A new flop goes in as its scan twin, as the flow's scan swap makes every flop.
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    set master_name SDFHx${drive}_ASAP7_75t_$vt
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 955 "eco.tcl: no cell $master_name" }
  # A new register keeps the name synthesis gave it. Below a unit the database holds a bus bit's
  # brackets escaped, as the flow's netlist reader left every other register there, and the DEF
  # and parasitics only match the netlist that way.
  if {[string first / $name] >= 0} {
    set name [string map {[ \\[ ] \\]} $name]
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  if {[string match SDFH* $master_name]} { lappend new_flops $inst }
  if {[string match ICG* $master_name]} { lappend new_gates $inst }
  foreach {pin net_name} $connections {
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect [dict get $nets $net_name]
  }
}
foreach entry $eco_endpoints {
  lassign $entry inst_name pin net_name
  [[$block findInst $inst_name] findITerm $pin] connect [dict get $nets $net_name]
}

# sweep what is dead
# Logic whose output drives nothing any more goes, back through its inputs. Registers, clock
# gates, macros and the partitions stay.
set removed {}
set queue $old_net_names
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads} continue
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} continue
    set outputs_used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        incr outputs_used
      }
    }
    if {$outputs_used} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [[$iterm getNet] getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
utl::info FLW 956 "eco.tcl: [llength $new_insts] cells added, [llength $removed] removed"

# starting places
# Each new cell starts at the mean of the placed cells it connects to, repeated so that cells
# reached only through other new cells follow them. With place_from set to drivers, a boundary net
# counts only by its driver, and a port's not at all, so that a register or port far away, or the
# many loads of a reset, cannot pull logic away from the registers it feeds.
set micron [$block getDbUnitsPerMicron]
set places [dict create]
set boundary_set [dict create]
set port_set [dict create]
foreach entry $eco_boundary {
  set name [[dict get $nets [lindex $entry 0]] getName]
  dict set boundary_set $name 1
  if {[lindex $entry 1] eq "port"} { dict set port_set $name 1 }
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set boundary [dict exists $boundary_set [$net getName]]
      if {$place_from eq "drivers" && [dict exists $port_set [$net getName]]} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {$place_from eq "drivers" && $boundary && ![$other isOutputSignal]} continue
        if {[dict exists $places [$peer getName]]} {
          lassign [dict get $places [$peer getName]] x y
        } elseif {[dict exists $start_cells [$peer getName]]} {
          lassign [$peer getLocation] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set places [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $places [$inst getName]]} { utl::error FLW 957 "eco.tcl: [$inst getName] connects to no placed cell" }
  $inst setLocation {*}[dict get $places [$inst getName]]
  $inst setPlacementStatus PLACED
}

# place the new cells alone
# Fill gives way, and every start cell is locked while the new ones are legalized.
remove_fillers
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
moved_cells "new cells placed"
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $start_cells [$inst getName]] 0]
  }
}
# new registers on the clock tree and the scan chains
if {[llength $new_flops] || [llength $new_gates]} {
  source [file join [file dirname [info script]] eco_registers.tcl]
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# repair
# Only the new cells and nets, and the registers and nets at their boundaries, may change. Repair
# legalizes as it goes, so the start cells are locked through it too, all but the drivers of the
# boundary nets, which it may resize.
proc hold_start {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![string match ${::prefix}_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setDoNotTouch 1
      $inst setPlacementStatus LOCKED
    }
  }
  foreach name $::boundary_net_names {
    set net [$block findNet $name]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 0
        [$iterm getInst] setPlacementStatus PLACED
      }
    }
  }
}

# Legalize what repair added or resized, with the other start cells locked, and give the start
# cells their own status again.
proc place_repairs {label} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} {
      $inst setDoNotTouch 0
      if {[[$inst getMaster] getName] eq [lindex [dict get $::start_cells $name] 1]} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  moved_cells $label
  set ::resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} {
      lassign [dict get $::start_cells $name] status master
      $inst setPlacementStatus $status
      if {[[$inst getMaster] getName] ne $master} { lappend ::resized $name }
    }
  }
  utl::info FLW 958 "eco.tcl: $label: [llength $::resized] start cells resized"
}

# Route again every net whose pins changed: those of the new and resized cells, the boundaries and
# what is left of the old cones' nets.
proc route_changes {label} {
  set block [ord::get_db_block]
  set ::touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && $name ni $::resized} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend ::touched $net }
    }
  }
  foreach name [concat $::boundary_net_names $::old_net_names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { lappend ::touched $net }
  }
  set ::touched [lsort -unique $::touched]
  foreach net $::touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  utl::info FLW 959 "eco.tcl: $label: [llength $::touched] nets to route again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$label.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/${label}_route_drc.rpt -droute_end_iter 64 -verbose 1
}

# The first repair sees the new wires only as estimates, so it aims 30 ps past zero, and later
# rounds repair on the routed and extracted wires until setup is met. ECO 1 needed that margin: its
# counter cone is deeper than the old one, since synthesis, on ideal clocks, built the all-ones
# prefix of the count as a chain, and the counter's gated clock arrives 70 ps before its step
# registers' clock.
hold_start
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $first_setup_margin
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
moved_cells "repair"
place_repairs repair
route_changes eco_repair

for {set round 1} {$round <= 3} {incr round} {
  extract_and_time round$round
  if {[sta::worst_slack -max] >= 2.0} break
  hold_start
  global_route -start_incremental
  repair_timing -setup -setup_margin 10
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  place_repairs round$round
  route_changes eco_round$round
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set moved [moved_cells "end"]

extract_and_time end
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/eco_hold.rpt
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(HIX_ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(HIX_ECO_SDC) $::env(RESULTS_DIR)/6_final.sdc

# record of the change: one name a line
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend added [$inst getName]
  }
}
foreach {kind names} [list added $added removed $removed resized $resized moved $moved \
    rerouted [lmap net $touched {$net getName}] registers [lmap inst [concat $new_flops $new_gates] {$inst getName}]] {
  set record [open $::env(REPORTS_DIR)/eco_$kind.txt w]
  puts -nonewline $record [join [lsort $names] "\n"]
  close $record
}
