# Timing model and LEF abstract of a routed level, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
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
# it is told, so set_driving_cell does nothing while the SDC is read. The SDC is read where it
# stands, since the ECO top's sources 1.0's beside it, and the constraints that the model was made
# with are written out.
set ::hix_no_driving_cell 1
set ::clock_tree_built 1
rename set_driving_cell hix_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(HIX_SDC)
rename set_driving_cell {}
rename hix_set_driving_cell set_driving_cell
write_sdc -no_timestamp $::env(HIX_MODEL_SDC)
if {[llength [get_ports -quiet [all_inputs]]] && [regexp -line {^\s*set_driving_cell} [exec cat $::env(HIX_MODEL_SDC)]]} {
  error "views_top: a driving cell stayed in the model's constraints"
}
set_propagated_clock [all_clocks]

# The chip adds its own latency up to the clock ports.
set_clock_latency -source 0 [all_clocks]

set name [file rootname [file tail $::env(HIX_LIBERTY)]]
write_timing_model -library_name $name $::env(HIX_LIBERTY)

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
