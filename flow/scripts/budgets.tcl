# Port budgets of one mode, as the router reads the constraints on the routed level

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HIX_ODB)
foreach {corner spef} $::env(HIX_SPEFS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1

# constraint commands
# Every command that can set a budget is taken over while the SDC is read, and passes its arguments
# on unchanged after they are noted. The objects are then those that the SDC's own queries found on
# this database, and each reference pin is the one that at_mean_arrival picked.
namespace eval budget {
  variable calls {}
  variable options {
    set_input_delay {{-clock -reference_pin} {-rise -fall -max -min -clock_fall -source_latency_included
      -network_latency_included -add_delay}}
    set_output_delay {{-clock -reference_pin} {-rise -fall -max -min -clock_fall -source_latency_included
      -network_latency_included -add_delay}}
    set_driving_cell {{-lib_cell -library -pin -from_pin -input_transition_rise -input_transition_fall
      -multiply_by} {-rise -fall -min -max -dont_scale -no_design_rule}}
    set_input_transition {{} {-rise -fall -max -min}}
    set_load {{} {-rise -fall -max -min -subtract_pin_load -pin_load -wire_load}}
    set_case_analysis {{} {}}
    set_max_delay {{-from -to -through -rise_from -rise_to -fall_from -fall_to} {-rise -fall
      -ignore_clock_latency -reset_path}}
    set_min_delay {{-from -to -through -rise_from -rise_to -fall_from -fall_to} {-rise -fall
      -ignore_clock_latency -reset_path}}
    set_false_path {{-from -to -through -rise_from -rise_to -fall_from -fall_to} {-setup -hold -rise -fall
      -reset_path}}
    set_multicycle_path {{-from -to -through -rise_from -rise_to -fall_from -fall_to} {-setup -hold -rise
      -fall -start -end -reset_path}}
    create_clock {{-name -period -waveform} {-add}}
    set_clock_uncertainty {{-from -to -rise_from -rise_to -fall_from -fall_to} {-setup -hold -rise -fall}}
  }
}

foreach command [dict keys $::budget::options] {
  rename ::$command ::budget::tool_$command
  proc ::$command {args} [format {
    lappend ::budget::calls [list %1$s $args]
    uplevel 1 [list ::budget::tool_%1$s {*}$args]
  } $command]
}

read_sdc $::env(HIX_SDC)

foreach command [dict keys $::budget::options] {
  rename ::$command {}
  rename ::budget::tool_$command ::$command
}

# names of the ports, pins and clocks in an object list
proc ::budget::names {objects} {
  set names {}
  foreach object $objects {
    if {[catch {sta::object_type $object} type]} {
      foreach port [get_ports -quiet $object] {
        lappend names [list Port [get_full_name $port]]
      }
      foreach clock [get_clocks -quiet $object] {
        lappend names [list Clock [get_name $clock]]
      }
    } elseif {$type eq "Clock"} {
      lappend names [list Clock [get_name $object]]
    } else {
      lappend names [list $type [get_full_name $object]]
    }
  }
  return $names
}

proc ::budget::ports {objects} {
  set ports {}
  foreach item [names $objects] {
    if {[lindex $item 0] eq "Port"} {
      lappend ports [lindex $item 1]
    }
  }
  return $ports
}

# the sides that a command names, or both where it names neither
proc ::budget::sides {flags first second} {
  set chosen {}
  foreach side [list $first $second] {
    if {[dict exists $flags -$side]} {
      lappend chosen $side
    }
  }
  if {![llength $chosen]} {
    return [list $first $second]
  }
  return $chosen
}

# table
set out [open $::env(HIX_BUDGET_OUT) w]
puts $out [join [list mode $::env(HIX_MODE)] "\t"]
foreach port [get_ports *] {
  puts $out [join [list port [get_full_name $port] [get_property $port direction]] "\t"]
}

set references {}
foreach call $::budget::calls {
  lassign $call command arguments
  lassign [dict get $::budget::options $command] keys flags
  sta::parse_key_args $command arguments key_values $keys flag_values $flags
  set key [array get key_values]
  set flag [array get flag_values]
  array unset key_values
  array unset flag_values

  switch $command {
    create_clock {
      lassign $arguments objects
      set period [dict get $key -period]
      set waveform [expr {[dict exists $key -waveform] ? [dict get $key -waveform] : [list 0 [expr {$period / 2.0}]]}]
      puts $out [join [list clock [dict get $key -name] $period $waveform [::budget::ports $objects]] "\t"]
    }
    set_clock_uncertainty {
      if {[llength $key]} {
        error "budgets: an uncertainty between clocks has no place in the table"
      }
      lassign $arguments value objects
      foreach item [::budget::names $objects] {
        foreach side [::budget::sides $flag setup hold] {
          puts $out [join [list uncertainty [lindex $item 1] $side $value] "\t"]
        }
      }
    }
    set_input_delay - set_output_delay {
      lassign $arguments value objects
      set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
      set reference ""
      if {[dict exists $key -reference_pin]} {
        set reference [get_full_name [dict get $key -reference_pin]]
        dict set references [dict get $key -clock] $reference [dict get $key -reference_pin]
      }
      set edge [expr {[dict exists $flag -clock_fall] ? "fall" : "rise"}]
      foreach port [::budget::ports $objects] {
        foreach side [::budget::sides $flag max min] {
          puts $out [join [list delay $port $direction [dict get $key -clock] $edge $side $value $reference \
            [::budget::sides $flag rise fall]] "\t"]
        }
      }
    }
    set_driving_cell {
      lassign $arguments objects
      set pin [expr {[dict exists $key -pin] ? [dict get $key -pin] : ""}]
      foreach port [::budget::ports $objects] {
        puts $out [join [list driving_cell $port [dict get $key -lib_cell] $pin] "\t"]
      }
    }
    set_input_transition {
      lassign $arguments value objects
      foreach port [::budget::ports $objects] {
        puts $out [join [list input_transition $port $value] "\t"]
      }
    }
    set_load {
      lassign $arguments value objects
      foreach port [::budget::ports $objects] {
        puts $out [join [list load $port $value] "\t"]
      }
    }
    set_case_analysis {
      lassign $arguments value objects
      foreach port [::budget::ports $objects] {
        puts $out [join [list case $port $value] "\t"]
      }
    }
    default {
      # Exceptions are noted where they start or end at a port. Those between clocks or
      # pins inside the level are the level's own.
      set value [expr {$command in {set_max_delay set_min_delay set_multicycle_path} ? [lindex $arguments 0] : ""}]
      set kind [string map {set_ ""} $command]
      foreach side {-rise_from -rise_to -fall_from -fall_to} {
        if {[dict exists $key $side] && [llength [::budget::ports [dict get $key $side]]]} {
          error "budgets: $command $side on a port has no place in the table"
        }
      }
      foreach side {-from -to -through} {
        if {![dict exists $key $side]} continue
        foreach port [::budget::ports [dict get $key $side]] {
          puts $out [join [list exception $port [string range $side 1 end] $kind $value [dict keys $flag]] "\t"]
        }
      }
    }
  }
}

# reference arrivals
# A budget counts from the clock's arrival at its reference register, early for a capture and late
# for a launch. Both are read off a path into that register at each corner, as its capture clock
# delay in a setup check (early) and in a hold check (late). Paths under a bound that ignores the
# clock latency have none, so only checks within the budget's own clock count.
foreach {clock pins} $references {
  foreach {name pin} $pins {
    foreach corner [dict keys $::env(HIX_SPEFS)] {
      set arrival {}
      foreach {side label} {max early min late} {
        set ends [find_timing_paths -from [get_clocks $clock] -to [get_cells -of_objects $pin] -path_delay $side \
          -corner $corner -group_path_count 20 -endpoint_path_count 20]
        set checks {}
        foreach end $ends {
          if {[$end is_check] && ![$end is_path_delay] && [get_name [$end target_clk]] eq $clock} {
            lappend checks $end
          }
        }
        if {![llength $checks]} {
          error "budgets: no $side check of $clock ends at the reference register [get_full_name $pin]"
        }
        dict set arrival $label [sta::time_sta_ui [[lindex $checks 0] target_clk_delay]]
      }
      puts $out [join [list reference $clock $name $corner [dict get $arrival early] [dict get $arrival late]] "\t"]
    }
  }
}
close $out
