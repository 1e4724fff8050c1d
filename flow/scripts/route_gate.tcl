# Facts of a routed level for the layout gate, judged by route_gate.py
# The facts file ends with a line "end", so the judge can tell a session that stopped early.

# libraries and database, as the flow's load_design reads them
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HIX_GATE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set gate_dir $::env(HIX_GATE_DIR)
file mkdir $gate_dir
set facts [open $gate_dir/facts.txt w]
proc fact {args} {
  puts $::facts [regsub -all {\s+} [join $args " "] " "]
  flush $::facts
}
fact level $::env(DESIGN_NAME)
fact database $::env(HIX_GATE_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# macros and partitions
# A macro is on the grid when its origin is on the manufacturing grid and every signal pin is centred
# on a track of its layer, which is where the macro placer snaps it.
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set tracks {}
foreach track_grid [$block getTrackGrids] {
  set layer [$track_grid getTechLayer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$track_grid getGridY]
  } else {
    set positions [$track_grid getGridX]
  }
  foreach position $positions {
    dict set tracks [$layer getName] $position 1
  }
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
fact macros [llength $macros]

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  fact macro $name [[$inst getMaster] getName] $status [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]

  if {$status ni {FIRM LOCKED}} {
    fact macro_fault $name status $status
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fact macro_fault $name outside_core
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fact macro_fault $name off_manufacturing_grid [um $x] [um $y]
  }

  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer shape
      set layer_name [$layer getName]
      if {![dict exists $tracks $layer_name]} {
        continue
      }
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
      } else {
        set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
      }
      if {![dict exists $tracks $layer_name $centre]} {
        if {$off_track == 0} {
          set first "[[$iterm getMTerm] getName] $layer_name [um $centre]"
        }
        incr off_track
      }
    }
  }
  if {$off_track} {
    fact macro_fault $name off_track $off_track first $first
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set first_box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second_box [[lindex $macros $j] getBBox]
    if {[$first_box xMin] < [$second_box xMax] && [$second_box xMin] < [$first_box xMax] &&
        [$first_box yMin] < [$second_box yMax] && [$second_box yMin] < [$first_box yMax]} {
      fact macro_fault [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]
    }
  }
}

# placement of every instance
# The check stops with an error where it finds a fault, and lists the faults in its report.
set placement_report $gate_dir/placement.rpt
file delete $placement_report
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
  fact placement illegal $placement_report
} else {
  fact placement legal
}

# supply pins
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL"} {
      fact supply_fault [$inst getName] [[$iterm getMTerm] getName] none
    } elseif {[$net getName] ne $expected} {
      fact supply_fault [$inst getName] [[$iterm getMTerm] getName] [$net getName]
    }
  }
}
fact supply_pins $supply_pins

# signal nets
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    fact unrouted_net [$net getName] $pins
  }
}
fact signal_nets $signal_nets
fact router_routed [design_is_routed]

# parasitics
# The flow's own extraction, read by each scene on its own as the stage reports do.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $gate_dir/route_gate.spef
write_spef $spef

# constraints that match nothing
# The object queries are watched while the SDC is read, and every name or pattern of a query is
# tried alone, so that one missing name in a list is found too. A query by relation (-of_objects)
# is left alone, because the SDC's clock arrival procedures ask such questions of their own.
set watched {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
proc watch_query {command args} {
  set found [::gate_query::$command {*}$args]
  if {"-of_objects" in $args} {
    return $found
  }
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-filter -hsc}} {
      lappend options $word [lindex $args [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  foreach pattern $patterns {
    if {[llength [::gate_query::$command {*}$options -quiet $pattern]] == 0} {
      fact nomatch $::gate_mode $command $pattern
    }
  }
  return $found
}

# modes
# Each mode gets a scene per corner. The first mode takes the corners that the libraries were read
# into, and later modes get scenes of their own from the same libraries.
set ::clock_tree_built 1
set modes $::env(HIX_GATE_MODES)
foreach mode $modes {
  set ::gate_mode $mode
  set_mode $mode
  set scenes {}
  foreach corner $::env(HIX_GATE_CORNERS) {
    if {$mode eq [lindex $modes 0]} {
      set scene $corner
    } else {
      set scene ${mode}_$corner
      define_scene $scene -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
    dict set scenes $corner $scene
    read_spef -corner $scene $spef
  }

  namespace eval ::gate_query {}
  foreach command $watched {
    rename ::$command ::gate_query::$command
    interp alias {} ::$command {} watch_query $command
  }
  set ::env(HIX_MODE) $mode
  set ::HIX_MODE $mode
  set read_failed [catch {read_sdc -mode $mode $::env(HIX_SDC)} message]
  foreach command $watched {
    interp alias {} ::$command {}
    rename ::gate_query::$command ::$command
  }
  if {$read_failed} {
    error "route_gate.tcl: reading the SDC in mode $mode failed: $message"
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
  fact mode $mode clocks [llength [all_clocks]]

  with_output_to_variable listing {set constrained [check_setup -unconstrained_endpoints -verbose]}
  fact unconstrained $mode [expr {$constrained ? "pass" : "fail"}] [regexp -all -line {^\s+\S+$} $listing]
  # An input port that drives nothing is listed as well, though no path ends there.
  foreach line [split $listing "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
      continue
    }
    set port [$block findBTerm $endpoint]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
      fact unconstrained_endpoint $mode $endpoint unloaded_input
    } else {
      fact unconstrained_endpoint $mode $endpoint endpoint
    }
  }

  dict for {corner scene} $scenes {
    foreach check {setup hold} side {-max -min} {
      fact slack $mode $corner $check [format %.2f [worst_slack $side -scene $scene]] \
        [format %.2f [total_negative_slack $side -scene $scene]]
    }
  }
}

fact end
close $facts
