# Zonda-HIX bank partition. Times in ps, loads in fF.
# HIX_MODE selects func, bist, shift, or flow (the merged mode that layout repairs against).
source /opt/signoff/sdc.tcl

if {[info exists ::env(HIX_MODE)]} {
  set mode $::env(HIX_MODE)
} elseif {[info exists ::HIX_MODE]} {
  set mode $::HIX_MODE
} else {
  set mode flow
}

# core period
# 900 ps for the 1.11 GHz part. A speed grade's constraints set ::hix_period and source this file;
# every budget below follows from the period (the specification's section on the speed grade).
set core_period 900
if {[info exists ::hix_period]} {
  set core_period $::hix_period
  unset ::hix_period
}

# clock
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period $core_period [get_ports clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode pins
# bist_mode is static and scan_en is held in the capture modes, so case analysis removes the other mode's paths.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports bist_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "bist"} {
  set_case_analysis 1 [get_ports bist_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 0 [get_ports bist_mode]
}

# drivers and loads
# The top's crossbar and response registers sit on the other side of every functional port.
if {![info exists ::hix_no_driving_cell]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their cell delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

set clk_ref [at_mean_arrival clk]

# partition budget
# Each side of the boundary gets 45% of the period and the wire between them 10%, so the outside
# share seen from here is 55%.
set request_in [get_ports {req_valid req_id[*] req_op[*] req_bucket[*] req_slot[*] req_fp[*] req_faddr[*] req_state[*] rst_n}]
set response_out [get_ports {req_credit rsp_valid rsp_id[*] rsp_status[*] rsp_slot[*] rsp_fp[*] rsp_faddr[*] rsp_free rsp_corrected}]
set test_out [get_ports {scan_out[*] bist_done bist_fail[*]}]
if {$mode eq "shift"} {
  set_input_delay {*}$clk_ref -max 5000 [get_ports {scan_en scan_in[*]}]
  set_input_delay {*}$clk_ref -min 0 [get_ports {scan_en scan_in[*]}]
  set_input_delay {*}$clk_ref -max 5000 $request_in
  set_input_delay {*}$clk_ref -min 0 $request_in
  set_output_delay {*}$clk_ref -max 5000 $response_out
  set_output_delay {*}$clk_ref -min 0 $response_out
  set_output_delay {*}$clk_ref -max 5000 $test_out
  set_output_delay {*}$clk_ref -min 0 $test_out
} else {
  set partition_budget [expr {round(0.55 * $core_period)}]
  set_input_delay {*}$clk_ref -max $partition_budget $request_in
  set_input_delay {*}$clk_ref -min 0 $request_in
  set_output_delay {*}$clk_ref -max $partition_budget $response_out
  set_output_delay {*}$clk_ref -min 0 $response_out
  # The chain ends are bare wires to the first and last scan flops, so the top keeps most of the period
  # for its own wiring to the die edge. A chain's head flop needs hold buffers at the fast corner that
  # are three times slower at the slow one, so its input keeps 100 ps less than the output. Both
  # inside shares are wire and buffers, so they stay in ps at any period.
  set_input_delay {*}$clk_ref -max [expr {$core_period - 300}] [get_ports {scan_in[*]}]
  set_input_delay {*}$clk_ref -min 0 [get_ports {scan_in[*]}]
  set_output_delay {*}$clk_ref -max [expr {$core_period - 200}] [get_ports {scan_out[*]}]
  set_output_delay {*}$clk_ref -min 0 [get_ports {scan_out[*]}]
  set_output_delay {*}$clk_ref -max [expr {$core_period / 2}] [get_ports {bist_done bist_fail[*]}]
  set_output_delay {*}$clk_ref -min 0 [get_ports {bist_done bist_fail[*]}]
}
if {$mode eq "flow"} {
  set_input_delay {*}$clk_ref -max [expr {$core_period / 2}] [get_ports scan_en]
  set_input_delay {*}$clk_ref -min 0 [get_ports scan_en]
  # bist_mode is static and changes only in reset, so in the merged mode it only needs a buffer tree that
  # settles within two thirds of a period, the rest being the top's, and no hold repair.
  set_input_delay {*}$clk_ref [expr {$core_period / 3}] [get_ports bist_mode]
  set_false_path -hold -from [get_ports bist_mode]
}
