# Worst setup endpoints of a level after a stage at the slow corner, one line each

set stage [expr {[info exists ::env(HIX_STAGE)] ? $::env(HIX_STAGE) : "3_place"}]
set count [expr {[info exists ::env(HIX_PATHS_COUNT)] ? $::env(HIX_PATHS_COUNT) : 100}]
if {![info exists ::env(HIX_PATHS_OUT)]} {
  error "HIX_PATHS_OUT, the file to write, is not set"
}
if {![string is integer -strict $count] || $count < 1} {
  error "HIX_PATHS_COUNT must be a whole number above 0, not '$count'"
}
source [file join [file dirname [info script]] load_stage.tcl]

# worst endpoints
# Every path group is searched, so recovery checks compete with the register ones. An endpoint
# that shows up in two groups keeps its worse path.
set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count $count \
  -endpoint_path_count 1 -sort_by_slack]
if {![llength $path_ends]} {
  error "no constrained setup endpoint at the slow corner"
}

proc has_object {object} {
  expr {$object ne "" && $object ne "NULL"}
}

# A register is named by its instance and a port by its own name, as report_checks names them.
# A partition or SRAM keeps its pin, because its pins belong to different paths.
proc point_name {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  set instance [$pin instance]
  if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
    return [get_full_name $pin]
  }
  return [get_full_name $instance]
}

# The router has no getter for the launch clock's network delay, and an input port's launch
# latency is that of its delay's reference pin. Both sides are therefore read from the path's
# own report, which prints one line for each clocked side.
proc clock_delays {path_end} {
  sta::with_output_to_variable text { sta::report_path_end $path_end }
  set split [string first "data arrival time" $text]
  if {$split < 0} {
    error "no data arrival in the report of the path to [point_name [get_property $path_end endpoint]]"
  }
  set delays {}
  foreach side [list [string range $text 0 $split] [string range $text $split end]] \
    clock [list [get_property $path_end startpoint_clock] [get_property $path_end endpoint_clock]] {
    if {![has_object $clock]} {
      lappend delays 0.0
    } elseif {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $side -> delay]} {
      lappend delays $delay
    } else {
      error "no clock network delay in the report of the path to [point_name [get_property $path_end endpoint]]"
    }
  }
  return $delays
}

proc vt_of {cell} {
  if {[regexp {_(R|L|SL)$} $cell -> vt]} {
    return $vt
  }
  return other
}

# The table is written aside and renamed at the end, so a session that fails leaves no half table.
set out_file $::env(HIX_PATHS_OUT)
set out [open $out_file.new w]
puts $out [join {slack_ps startpoint endpoint end_pin stages arrival_ps input_delay_ps cell_ps wire_ps \
  launch_latency_ps capture_latency_ps clock_gate vt_R vt_L vt_SL vt_other} "\t"]

set seen {}
set written 0
foreach path_end $path_ends {
  if {$written == $count} {
    break
  }
  set end_pin [get_property $path_end endpoint]
  set end_name [get_full_name $end_pin]
  if {[dict exists $seen $end_name]} {
    continue
  }
  dict set seen $end_name 1
  incr written

  lassign [clock_delays $path_end] launch capture

  # data path
  # Two pins of one instance in a row are a cell arc, anything else is a wire. The first pin of a
  # register path is its output, whose arrival less the launch latency is the clock-to-output
  # delay, so the launching register counts as a stage. A port's first arrival holds its input
  # delay and drive instead.
  set input_delay 0.0
  set cell_delay 0.0
  set wire_delay 0.0
  set stages 0
  set vt_count [dict create R 0 L 0 SL 0 other 0]
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    set arrival [get_property $point arrival]
    set port [get_property $pin is_port]
    if {$previous eq ""} {
      set delay [expr {$arrival - $launch}]
      if {$port || [get_property $pin direction] eq "input"} {
        set input_delay $delay
      } else {
        set cell_delay $delay
        incr stages
        dict incr vt_count [vt_of [get_property [$pin instance] ref_name]]
      }
    } else {
      set delay [expr {$arrival - $previous_arrival}]
      if {!$port && !$previous_port && [$pin instance] eq [$previous instance]} {
        set cell_delay [expr {$cell_delay + $delay}]
        incr stages
        dict incr vt_count [vt_of [get_property [$pin instance] ref_name]]
      } else {
        set wire_delay [expr {$wire_delay + $delay}]
      }
    }
    set previous $pin
    set previous_port $port
    set previous_arrival $arrival
  }

  # capture clock gates
  # A gate counts only where the clock leaves it, because the enable check of a gate ends at the
  # gate's own clock pin.
  set gates {}
  set capture_path [$path_end target_clk_path]
  if {[has_object $capture_path]} {
    foreach pin [$capture_path pins] {
      if {[get_property $pin is_port] || [get_property $pin is_hierarchical]
          || [get_property $pin direction] ne "output"} {
        continue
      }
      set instance [$pin instance]
      set name [get_full_name $instance]
      if {[get_property $instance is_clock_gate] && $name ni $gates} {
        lappend gates $name
      }
    }
  }

  set start_pin [get_property $path_end startpoint]
  set end_cell_pin [expr {[get_property $end_pin is_port] ? "-" : [get_property $end_pin name]}]
  set times [lmap time [list [get_property $path_end arrival] $input_delay $cell_delay $wire_delay $launch $capture] {
    format %.1f $time
  }]
  puts $out [join [list [format %.1f [get_property $path_end slack]] [point_name $start_pin] [point_name $end_pin] \
    $end_cell_pin $stages {*}$times [expr {[llength $gates] ? [join $gates ,] : "-"}] {*}[dict values $vt_count]] "\t"]
}
close $out
file rename -force $out_file.new $out_file
puts "wrote $written endpoints of $stage to $out_file"
