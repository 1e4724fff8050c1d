# Read-back of the top's hand-off: the chip level on the LEF and the Liberty model of one corner and
# mode (HIX_SIDE=chip), or the routed top timed flat in one mode with sign-off's parasitics (HIX_SIDE=flat)

# worst slack of every signal port at each corner, setup and hold, with the far end of that path
proc write_port_slacks {file corners} {
  set out [open $file w]
  foreach corner $corners {
    foreach port [get_ports *] {
      set direction [get_property $port direction]
      if {$direction ni {input output}} continue
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      set far [expr {$direction eq "input" ? "endpoint" : "startpoint"}]
      foreach {delay check} {max setup min hold} {
        set worst none
        set other -
        foreach end [find_timing_paths $side $port -path_delay $delay -corner $corner] {
          set slack [sta::time_sta_ui [$end slack]]
          if {$worst eq "none" || $slack < $worst} {
            set worst [format %.2f $slack]
            set other [get_full_name [get_property $end $far]]
          }
        }
        puts $out [join [list $corner [get_full_name $port] $check $worst $other] "\t"]
      }
    }
  }
  close $out
}

set work $::env(HIX_READBACK_WORK)
set mode $::env(HIX_MODE)

if {$::env(HIX_SIDE) eq "flat"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(HIX_ODB)
  foreach {corner spef} $::env(HIX_SPEFS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(HIX_SDC)
  set_propagated_clock [all_clocks]

  write_port_slacks $work/slacks_flat_$mode.txt [dict keys $::env(HIX_SPEFS)]
  exit
}

# chip level
set corner $::env(HIX_CORNER)
define_corners $corner
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(HIX_LEF)

# block pins as the LEF gives them
set master [[ord::get_db] findMaster hix_top]
if {$master eq "NULL"} {
  error "readback: [file tail $::env(HIX_LEF)] has no macro hix_top"
}
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set out [open $work/lef_pins.txt w]
puts $out [join [list size [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]] "\t"]
foreach term [$master getMTerms] {
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      puts $out [join [list pin [$term getName] [$term getIoType] [$term getSigType] [[$box getTechLayer] getName] \
        [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
        [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]] "\t"]
    }
  }
}
close $out

# libraries of the corner
# Only the standard cells come from the platform, for the driving cell of the budgets.
set corner_libs [string toupper $corner]_LIB_FILES
foreach lib [lsearch -all -inline -glob $::env($corner_libs) *asap7sc7p5t*] {
  read_liberty $lib
}
read_liberty $::env(HIX_LIBERTY)
set out [open $work/lib_pins_${mode}_$corner.txt w]
foreach pin [get_lib_pins -of_objects [get_lib_cells */hix_top]] {
  puts $out [join [list [get_full_name $pin] [get_property $pin direction]] "\t"]
}
close $out

read_verilog $work/chip.v
link_design hix_chip

# floorplan
# The die leaves a ring around the block for the chip's own routing to its pins.
set ring 20
set width [expr {[$master getWidth] / $micron}]
set height [expr {[$master getHeight] / $micron}]
set die [list 0 0 [expr {$width + 2 * $ring}] [expr {$height + 2 * $ring}]]
initialize_floorplan -die_area $die -core_area $die -site $::env(PLACE_SITE)
place_inst -name u_hix -location [list $ring $ring] -status FIRM

set block [ord::get_db_block]
set box [[$block findInst u_hix] getBBox]
set placed [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
  [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
puts "readback: die $die, u_hix at $placed"
if {[lindex $placed 0] != $ring || [lindex $placed 1] != $ring || [lindex $placed 2] != $ring + $width ||
    [lindex $placed 3] != $ring + $height} {
  error "readback: u_hix is not placed at the block's outline"
}

read_sdc $work/chip_${mode}_$corner.sdc
write_port_slacks $work/slacks_chip_${mode}_$corner.txt $corner
