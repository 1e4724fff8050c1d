# Timing model and LEF abstract of a routed level, one corner and mode a session

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# lumped loads
# With HIX_LUMPED the session only times each driving cell of HIX_DRIVERS into loads of 0 to 80 fF,
# lumped on a scratch netlist of ports as a chip timer lumps a model's pin capacitance, and stops.
if {[info exists ::env(HIX_LUMPED)]} {
  set step 0.25
  set loads 321
  set count [expr {$loads * [llength $::env(HIX_DRIVERS)]}]
  set netlist [file rootname $::env(HIX_LUMPED)].v
  set out [open $netlist w]
  set ports {}
  for {set index 0} {$index < $count} {incr index} {
    lappend ports a_$index y_$index
  }
  puts $out "module hix_lumped ([join $ports {, }]);"
  foreach {input output} $ports {
    puts $out "  input $input;\n  output $output;\n  assign $output = $input;"
  }
  puts $out "endmodule"
  close $out
  read_verilog $netlist
  link_design hix_lumped

  create_clock -name lumped -period 10000
  set_input_delay 0 -clock lumped [all_inputs]
  set_output_delay 0 -clock lumped [all_outputs]
  set table [open $::env(HIX_LUMPED) w]
  set index 0
  foreach driver $::env(HIX_DRIVERS) {
    lassign [split $driver /] cell pin
    set options [list -lib_cell $cell]
    if {$pin ne ""} {
      lappend options -pin $pin
    }
    for {set step_index 0} {$step_index < $loads} {incr step_index} {
      set load [expr {$step_index * $step}]
      set_driving_cell {*}$options [get_ports a_$index]
      set_load $load [get_ports y_$index]
      foreach {delay side} {min early max late} {
        foreach edge {rise fall} {
          set end [lindex [find_timing_paths -${edge}_from [get_ports a_$index] -path_delay $delay] 0]
          puts $table [join [list lumped $driver $edge $side $load \
            [format %.4f [sta::time_sta_ui [$end data_arrival_time]]]] "\t"]
        }
      }
      incr index
    }
  }
  close $table
  exit
}

read_db $::env(HIX_ODB)

# parasitics of the corner from sign-off
# A net left without parasitics would be timed as a bare pin, so a gap on any net with a load stops
# the session. Unused adder carry outputs drive nothing and have no wire, so they are let pass.
read_spef $::env(HIX_SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially} $annotation -> count listed partial]} {
  error "views_top: the parasitic annotation report was not understood"
}
set bare {}
foreach name $listed {
  set net [get_nets -of_objects [get_pins $name]]
  if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend bare $name
  }
}
puts "parasitics: $count drivers without a wire, [llength $bare] of them with a load, $partial in part"
if {[llength $bare] || $partial} {
  error "views_top: [file tail $::env(HIX_SPEF)] leaves loaded nets without parasitics, such as [lrange $bare 0 4]"
}

# constraints of the mode
# write_timing_model would count the driving cell into every arc, and the top's SDC sets it whatever
# it is told, so set_driving_cell only notes its arguments while the SDC is read, for the figures
# below. The derates are noted too, to be set again after the figures without them. The SDC is read
# where it stands, since the ECO top's sources 1.0's beside it, and the constraints that the model
# was made with are written out.
set ::hix_no_driving_cell 1
set ::clock_tree_built 1
set driving_cells {}
set derates {}
rename set_driving_cell hix_set_driving_cell
rename set_timing_derate hix_set_timing_derate
proc set_driving_cell {args} { lappend ::driving_cells $args }
proc set_timing_derate {args} {
  lappend ::derates $args
  hix_set_timing_derate {*}$args
}
read_sdc $::env(HIX_SDC)
rename set_driving_cell {}
rename hix_set_driving_cell set_driving_cell
rename set_timing_derate {}
rename hix_set_timing_derate set_timing_derate
write_sdc -no_timestamp $::env(HIX_MODEL_SDC)
if {[llength [get_ports -quiet [all_inputs]]] && [regexp -line {^\s*set_driving_cell} [exec cat $::env(HIX_MODEL_SDC)]]} {
  error "views_top: a driving cell stayed in the model's constraints"
}
set_propagated_clock [all_clocks]

# The chip adds its own latency up to the clock ports.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(HIX_MODEL_NAME) $::env(HIX_LIBERTY)

# boundary figures for scripts/handoff_liberty.py
set figures [open $::env(HIX_BOUNDARY) w]
puts $figures [join [list corner $::env(CORNERS) mode $::env(HIX_MODE)] "\t"]

# data delay and check margin of bounds from a port
foreach port [get_ports -quiet [all_inputs]] {
  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_from $port -path_delay max]
    if {![llength $ends] || ![[lindex $ends 0] is_path_delay]} continue
    set end [lindex $ends 0]
    set value [expr {[sta::time_sta_ui [$end data_arrival_time]] + [sta::time_sta_ui [$end margin]]}]
    puts $figures [join [list bound [get_full_name $port] $edge [format %.3f $value] \
      [get_full_name [$end pin]]] "\t"]
  }
}

# clock-to-output arrivals with and without the derates
proc output_arrivals {figures label} {
  foreach port [get_ports -quiet [all_outputs]] {
    foreach {delay side} {max late min early} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_to $port -path_delay $delay]
        if {![llength $ends]} continue
        set end [lindex $ends 0]
        if {[$end is_unconstrained] || [$end source_clk] eq "NULL"} continue
        puts $figures [join [list arrival $label [get_full_name $port] [get_name [$end source_clk]] $edge $side \
          [format %.3f [sta::time_sta_ui [$end data_arrival_time]]]] "\t"]
      }
    }
  }
}
output_arrivals $figures derated
unset_timing_derate
output_arrivals $figures plain
foreach derate $derates {
  set_timing_derate {*}$derate
}

# input arrivals, bare and behind the driving cells
# The data inputs get their driving cells before the clock ports, since an input delay counts from a
# clock arrival. A clock port's early arrival is read off the capture clock of a setup check.
proc data_arrivals {figures label} {
  foreach port [get_ports -quiet [all_inputs -no_clocks]] {
    foreach {delay side} {min early max late} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $delay]
        if {![llength $ends]} continue
        set point [lindex [[lindex $ends 0] points] 0]
        if {[get_full_name [$point pin]] ne [get_full_name $port]} continue
        puts $figures [join [list drive $label [get_full_name $port] $edge $side \
          [format %.4f [sta::time_sta_ui [$point arrival]]]] "\t"]
      }
    }
  }
}

proc clock_arrivals {figures label} {
  foreach clock [all_clocks] {
    foreach end [find_timing_paths -to $clock -path_delay max -group_path_count 500 -endpoint_path_count 1] {
      if {![$end is_check] || [$end is_path_delay]} continue
      set start [[$end target_clk_path] start_path]
      if {[$start edge] ne "^" || ![llength [get_ports -quiet [get_full_name [$start pin]]]]} continue
      puts $figures [join [list drive $label [get_full_name [$start pin]] rise early \
        [format %.4f [sta::time_sta_ui [$start arrival]]]] "\t"]
      break
    }
  }
}

# driving cells of the constraints, on the data inputs or on the clock ports
proc drive_ports {driving_cells clocks} {
  set data [get_ports -quiet [all_inputs -no_clocks]]
  foreach driving_cell $driving_cells {
    set chosen {}
    foreach port [get_ports -quiet [lindex $driving_cell end]] {
      if {([lsearch -exact $data $port] < 0) == $clocks} {
        lappend chosen $port
      }
    }
    if {[llength $chosen]} {
      set_driving_cell {*}[lrange $driving_cell 0 end-1] $chosen
    }
  }
}

data_arrivals $figures bare
drive_ports $driving_cells 0
data_arrivals $figures driven
clock_arrivals $figures bare
drive_ports $driving_cells 1
clock_arrivals $figures driven
close $figures

if {[info exists ::env(HIX_LEF)] && $::env(HIX_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HIX_LEF)

  # supply straps of the upper layers
  # The abstract covers a layer in use whole. Above the signal layers only the supply mesh is drawn,
  # so its straps are written out one by one, to go into the abstract as they are.
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set straps [open $::env(HIX_STRAPS) w]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni $::env(HIX_STRAP_LAYERS)} continue
        puts $straps [format "%s %s %.3f %.3f %.3f %.3f" [$net getName] $layer [expr {[$box xMin] / $micron}] \
          [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
      }
    }
  }
  close $straps
}
