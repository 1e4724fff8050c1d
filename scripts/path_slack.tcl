# Worst setup slack into chosen register groups of a synthesized hix_top
# usage: NETLIST=build/hix_top/synth/hix_top.v sta -no_splash -exit scripts/path_slack.tcl
# Clocks are ideal and wires absent, so the figures compare two netlists and are not sign-off slacks.
# The reset distribution register is left out, because layout buffers its fan-out.

set root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform/lib/NLDM

# slow corner, as synthesis reads it
foreach vt {R L} {
  foreach group [list AO_${vt}VT_SS_nldm_211120 INVBUF_${vt}VT_SS_nldm_220122 OA_${vt}VT_SS_nldm_211120 \
                   SIMPLE_${vt}VT_SS_nldm_211120] {
    read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $root/build/hix_bank/views/hix_bank_slow.lib
read_verilog $::env(NETLIST)
link_design hix_top

set ::env(HIX_MODE) func
source $root/constraints/hix_top.sdc
set_false_path -from [get_cells {rst$_DFF_P_}]

# label, then a pattern for the register and clock-gate names, matched at any level
set groups {
  verify_stage       {u_verify\.stage_.*}
  verify_request     {u_verify\.ver_req_(id|faddr|valid).*}
  found_write        {u_verify\.found_wen.*}
  staged_length      {u_verify\.g_id.*stored_len.*}
  flash_queue        {u_flash_req\.(g_entry|count|head|tail|ver_req_ready).*}
  flash_send         {u_flash_req\.(fl_req_|held_).*}
  flash_gates        {u_flash_req\..*u_gate_(held|send).*}
  free_list          {u_free_list\..*}
  key_ready          {u_ingest\.key_ready.*}
  lane_pick          {g_lane.*u_lane\.out_.*}
  lane_gate          {g_lane.*u_lane\.u_fields_gate.*}
  crossbar_request   {g_bank.*request_q.*}
  stash_request      {u_stash\.held_.*}
  results            {u_results\..*}
  scoreboard         {u_scoreboard\.g_entry.*}
}

proc worst {label pattern} {
  set pins {}
  foreach cell [get_cells -hierarchical -regexp $pattern] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    puts [format "%-18s %10s" $label "no cells"]
    return
  }
  set ends [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    puts [format "%-18s %10s" $label "no path"]
    return
  }
  set end [lindex $ends 0]
  set start [get_full_name [[[$end path] start_path] pin]]
  puts [format "%-18s %7.1f ps  %s -> %s" $label [expr {[$end slack] * 1e12}] $start [get_full_name [$end pin]]]
}

foreach {label pattern} $groups {
  worst $label $pattern
}

# the new path from the core's retire register to the free list
set retire {}
foreach cell [get_cells -hierarchical -regexp {u_results\.retire_.*}] {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    lappend retire $pin
  }
}
set ends [find_timing_paths -from $retire -path_delay max -group_path_count 1]
if {[llength $ends] > 0} {
  set end [lindex $ends 0]
  puts [format "%-18s %7.1f ps  from the retire register -> %s" retire [expr {[$end slack] * 1e12}] \
          [get_full_name [$end pin]]]
}
