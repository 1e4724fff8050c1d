# Zonda-HIX top level. Times in ps, loads in fF.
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
# 900 ps for the 1.11 GHz part. A speed grade's constraints set ::hix_period and source this file.
# The key, result, flash and AHB budgets are the specification's in ps at any period; the rest
# follow from the period (the specification's section on the speed grade).
set core_period 900
if {[info exists ::hix_period]} {
  set core_period $::hix_period
  unset ::hix_period
}

# clocks
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name hclk -period 10000 [get_ports hclk]
} else {
  create_clock -name clk -period $core_period [get_ports clk]
  create_clock -name hclk -period 2500 [get_ports hclk]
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their cell delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

set clk_ref [at_mean_arrival clk]
set hclk_ref [at_mean_arrival hclk]

if {$mode ne "shift"} {

  # key ingest
  set key_in [get_ports {key_valid key_data[*] key_first key_last key_len[*] key_tag[*] key_op[*] key_faddr[*]}]
  set_input_delay {*}$clk_ref -max 405 $key_in
  set_input_delay {*}$clk_ref -min 0 $key_in
  set_output_delay {*}$clk_ref -max 405 [get_ports key_ready]
  set_output_delay {*}$clk_ref -min 0 [get_ports key_ready]

  # results
  set res_out [get_ports {res_valid res_tag[*] res_status[*] res_faddr[*]}]
  set_output_delay {*}$clk_ref -max 360 $res_out
  set_output_delay {*}$clk_ref -min 0 $res_out
  set_input_delay {*}$clk_ref -max 360 [get_ports res_ready]
  set_input_delay {*}$clk_ref -min 0 [get_ports res_ready]

  # flash back-end
  set fl_in [get_ports {fl_req_ready fl_rsp_valid fl_rsp_id[*] fl_rsp_data[*] fl_rsp_len[*] fl_rsp_last fl_idle}]
  set fl_out [get_ports {fl_req_valid fl_req_id[*] fl_req_faddr[*] fl_rsp_ready}]
  set_input_delay {*}$clk_ref -max 495 $fl_in
  set_input_delay {*}$clk_ref -min 0 $fl_in
  set_output_delay {*}$clk_ref -max 495 $fl_out
  set_output_delay {*}$clk_ref -min 0 $fl_out

  # AHB-Lite register port
  set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
  set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
  set_input_delay {*}$hclk_ref -max 1250 $ahb_in
  set_input_delay {*}$hclk_ref -min 0 $ahb_in
  set_output_delay {*}$hclk_ref -max 1250 $ahb_out
  set_output_delay {*}$hclk_ref -min 0 $ahb_out

  # resets
  # hresetn is the synchronous reset of the hclk flops, so it is timed like a data input.
  set_input_delay {*}$hclk_ref -max 1250 [get_ports hresetn]
  set_input_delay {*}$hclk_ref -min 0 [get_ports hresetn]

  # BIST status
  set_output_delay {*}$clk_ref -max [expr {$core_period / 2}] [get_ports {bist_done bist_fail}]
  set_output_delay {*}$clk_ref -min 0 [get_ports {bist_done bist_fail}]
}

# scan
if {$mode eq "shift"} {
  set shift_in [get_ports {scan_en scan_in[*] key_valid key_data[*] key_first key_last key_len[*] key_tag[*] key_op[*] key_faddr[*]
                            res_ready fl_req_ready fl_rsp_valid fl_rsp_id[*] fl_rsp_data[*] fl_rsp_len[*] fl_rsp_last fl_idle}]
  set_input_delay {*}$clk_ref -max 5000 $shift_in
  set_input_delay {*}$clk_ref -min 0 $shift_in
  set shift_out [get_ports {scan_out[*] key_ready res_valid res_tag[*] res_status[*] res_faddr[*] fl_req_valid fl_req_id[*] fl_req_faddr[*] fl_rsp_ready bist_done bist_fail}]
  set_output_delay {*}$clk_ref -max 5000 $shift_out
  set_output_delay {*}$clk_ref -min 0 $shift_out
  # The AHB port stays on its own clock in shift, as in the capture modes.
  set ahb_shift_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
  set_input_delay {*}$hclk_ref -max 5000 $ahb_shift_in
  set_input_delay {*}$hclk_ref -min 0 $ahb_shift_in
  set ahb_shift_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
  set_output_delay {*}$hclk_ref -max 5000 $ahb_shift_out
  set_output_delay {*}$hclk_ref -min 0 $ahb_shift_out
} else {
  # Chain 0 starts on the hclk flops, so its input is timed against hclk.
  set clk_scan_in {}
  for {set chain 1} {$chain < 72} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
  }
  set_input_delay {*}$clk_ref -max [expr {$core_period / 2}] [get_ports $clk_scan_in]
  set_input_delay {*}$clk_ref -min 0 [get_ports $clk_scan_in]
  set_input_delay {*}$hclk_ref -max 1250 [get_ports {scan_in[0]}]
  set_input_delay {*}$hclk_ref -min 0 [get_ports {scan_in[0]}]
  set_output_delay {*}$clk_ref -max [expr {$core_period / 2}] [get_ports {scan_out[*]}]
  set_output_delay {*}$clk_ref -min 0 [get_ports {scan_out[*]}]
}
if {$mode eq "flow"} {
  # The merged mode times the shift paths at the functional period. scan_en is a 10 ns signal in shift,
  # so here it gets the whole period for its tree to the top's flops and the partition pins.
  set_input_delay {*}$clk_ref -max 0 [get_ports scan_en]
  set_input_delay {*}$clk_ref -min 0 [get_ports scan_en]
  # bist_mode is static and changes only in reset, so it needs a tree that settles in time and no hold repair.
  set_input_delay {*}$clk_ref 0 [get_ports bist_mode]
  set_false_path -hold -from [get_ports bist_mode]
}

# clock domain crossings
# clk and hclk are asynchronous. Every crossing goes through a two-flop synchronizer or is a word held
# under a synchronized acknowledge, so we bound the data delay to one clk period and drop hold.
if {$mode ne "shift"} {
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks hclk]
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
} else {
  # In shift both clocks come from the tester and the chains cross from hclk into clk through a
  # lockup latch, which ends on an SI pin and stays timed. scan_en holds every flop on SI, so the
  # functional crossings into clk (the request synchronizer's first stage, and the read word, whose
  # select is held under the handshake) capture nothing, and their hold is dropped.
  set_false_path -hold -from [get_clocks hclk] \
    -to [get_pins {u_ahb.u_cdc.read_word*/D u_ahb.u_cdc.u_request_sync.stage1*/D}]
}

# asynchronous reset
# rst_n only reaches the reset synchronizer, whose flops clear asynchronously, so we bound it like a crossing.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
