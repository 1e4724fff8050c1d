# Flat timing of hix_top with its four bank copies, one mode and corner a session

# Liberty warns about timing groups on output ports in the kit's combinational libraries.
sta::suppress_msg_id 1212

# libraries and netlists
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CHECK_BANK_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design hix_top

# parasitics, one copy of the bank's for each instance
foreach bank $::env(CHECK_BANKS) {
  read_spef -path $bank $::env(CHECK_BANK_SPEF)
}
read_spef $::env(CHECK_TOP_SPEF)

# constraints
# A clock-path slew limit in the SDC is kept here, so the slew check can name the limit it used.
set clock_slew_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set ::clock_slew_limit [lindex [lsearch -all -inline -not -glob $args -*] 0]
  }
  sdc_set_max_transition {*}$args
}
set ::env(HIX_MODE) $::env(CHECK_MODE)
set ::clock_tree_built 1
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set facts [open $::env(CHECK_FACTS) w]
proc fact {args} {
  puts $::facts [join $args \t]
  flush $::facts
}

# with_output_to_variable misses some reports, so their text is taken by a string redirect.
proc report_text {args} {
  sta::redirect_string_begin
  {*}$args
  return [sta::redirect_string_end]
}
fact mode $::env(CHECK_MODE)
fact corner $::env(CHECK_CORNER)

# annotation
# Only drivers with loads count, because the adders' unused outputs (CON, SN) have nets with no wire.
set text [report_text report_parasitic_annotation -report_unannotated]
regexp {Found (\d+) partially unannotated drivers} $text -> partial
set listing 0
set unannotated 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {[regexp {Found \d+ unannotated drivers} $line]} {
    set listing 1
    continue
  }
  if {[regexp {partially unannotated} $line]} {
    break
  }
  if {!$listing || $name eq ""} {
    continue
  }
  set driver [sta::find_pin $name]
  if {$driver eq "NULL"} {
    error "unannotated driver $name not found"
  }
  set connected [$driver connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {$pin ne $driver && [$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
      incr unannotated
      break
    }
  }
  $connected finish
}
fact annotation $unannotated $partial

# clock sinks
# Every register clock pin and every macro clock pin must be reached by a clock. Latency counts from
# the clk port, so the port's own arrival (its driving cell) is taken off.
set clock_port [sta::find_pin clk]
set port_late [get_property $clock_port arrival_max_rise]
set port_early [get_property $clock_port arrival_min_rise]
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
set sinks [all_registers -clock_pins]
set macro_clocks {}
set macro_inputs {}
# A macro's clock is taken from its Liberty, because a write clock without a clock-to-output arc is
# no register clock to the timer.
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[get_property [get_lib_pins $cell/[get_property $pin lib_pin_name]] is_clock]} {
    lappend macro_clocks $pin
  } else {
    lappend macro_inputs $pin
  }
}
lappend sinks {*}$macro_clocks
set clocked 0
set unclocked {}
set other 0
set late {}
set early {}
foreach pin $sinks {
  set names [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {![llength $names]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {"clk" ni $names} {
    incr other
    continue
  }
  incr clocked
  lappend late [list [expr {[get_property $pin arrival_max_rise] - $port_late}] [get_full_name $pin]]
  lappend early [list [expr {[get_property $pin arrival_min_rise] - $port_early}] [get_full_name $pin]]
}
fact sinks $clocked [llength $unclocked] $other [llength $macro_clocks]
foreach name [lrange $unclocked 0 9] {
  fact unclocked $name
}
foreach {side arrivals} [list late $late early $early] {
  set sorted [lsort -real -index 0 $arrivals]
  fact latency $side {*}[lindex $sorted 0] {*}[lindex $sorted end]
}

# clock tree pins
# The tree is walked through the netlist from the clk and hclk ports, along every pin that carries
# a clock: buffers, inverters, clock gates, muxes and the sinks. The timing graph's own vertex
# iterators are not used, because the timer crashed in a later search after them.
set seen {}
set queue {}
foreach port {clk hclk} {
  set pin [sta::find_pin $port]
  if {$pin ne "NULL"} {
    dict set seen $pin 1
    lappend queue $pin
  }
}
while {[llength $queue]} {
  set driver [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  set connected [$driver connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[dict exists $seen $pin] || ![$pin is_leaf] || ![$pin is_load] || ![sta::is_clock $pin]} {
      continue
    }
    dict set seen $pin 1
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {![dict exists $seen $output] && [sta::is_clock $output]} {
        dict set seen $output 1
        lappend queue $output
      }
    }
  }
  $connected finish
}
set worst_slew {0 -}
set nets {}
foreach pin [dict keys $seen] {
  set slew [get_property $pin slew_max]
  if {$slew > [lindex $worst_slew 0]} {
    set worst_slew [list $slew [get_full_name $pin]]
  }
  set net [$pin net]
  if {$net ne "NULL"} {
    dict set nets [get_full_name $net] $net
  }
}
fact clock_tree [dict size $seen] [dict size $nets]
fact clock_slew {*}$worst_slew

# Limits are the SDC's where it sets them and Liberty's elsewhere, as the timer applies them.
if {$clock_slew_limit eq ""} {
  fact clock_slew_limit liberty -
} else {
  fact clock_slew_limit sdc $clock_slew_limit
}
set worst_check {}
dict for {name net} $nets {
  set text [report_text report_check_types -max_slew -net $net]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit slew slack]} {
      if {![llength $worst_check] || $slack < [lindex $worst_check 0]} {
        set worst_check [list $slack $pin $limit $slew]
      }
    }
  }
}
fact clock_slew_check {*}$worst_check

# slack of the whole design
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fact $check none
    continue
  }
  # Path ends are freed by the next search, so they are read before the total is taken.
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set endpoint [get_full_name [get_property $end endpoint]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  fact $check $slack $tns $endpoint
}

# SRAM paths
# Paths into every macro input but the clocks, and out of every macro output.
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
foreach {name selection} [list sram_to [list -to $macro_inputs] sram_from [list -through $macro_outputs]] {
  set ends [find_timing_paths {*}$selection -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fact $name none
    continue
  }
  set end [lindex $ends 0]
  fact $name [get_property $end slack] [get_full_name [get_property $end endpoint]] \
    [get_full_name [get_property $end startpoint]]
}

# paths for the reader
set report [open $::env(CHECK_REPORT) w]
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap} >> $::env(CHECK_REPORT)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $::env(CHECK_REPORT)
report_checks -to $macro_inputs -path_delay max -group_path_count 3 >> $::env(CHECK_REPORT)
report_checks -through $macro_outputs -path_delay max -group_path_count 3 >> $::env(CHECK_REPORT)

fact done
close $facts
