# Synthesis of one Zonda-HIX level.
# gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR THREADS [BLOCK_LIBERTY ...]
lassign $argv top file_list sdc out_dir threads
set block_libs [lrange $argv 5 end]
file mkdir $out_dir

set_thread_count $threads

# libraries, slow corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libs {}
foreach vt {R L} {
  foreach group {AO_${vt}VT_SS_nldm_211120 INVBUF_${vt}VT_SS_nldm_220122 OA_${vt}VT_SS_nldm_211120 SIMPLE_${vt}VT_SS_nldm_211120} {
    lappend libs $lib_dir/asap7sc7p5t_[subst $group].lib.gz
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib
foreach lib $block_libs {
  lappend libs $lib
}
read_liberty {*}$libs

# Scan flops are swapped in after the floorplan, so every flop must have a scan twin: DFFHQNx* (SDFHx*).
# DFFHQx4 and the falling-edge flops have none. The platform bars the xp and x1p cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# sources
set files {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend files $line
  }
}
close $handle
# The bank partition is hardened on its own, so the top sees it as a black box, timed by its
# Liberty view once the partition has been laid out.
if {$top eq "hix_top"} {
  read_rtl -top $top -blackbox hix_bank {*}$files
} else {
  read_rtl -top $top {*}$files
}

# The top's units keep their borders and ports, so that the equivalence check can prove the netlist one
# unit at a time; the whole top at once does not finish.
if {$top eq "hix_top"} {
  set_keep_hierarchy -ports {hix_front hix_core hix_xbar hix_mbist}
}

# Registers keep the names and the polarity of the RTL, so that the RTL-to-netlist check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
set ::env(HIX_MODE) flow
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.txt
report_checks > $out_dir/timing.txt
write_netlist $out_dir/$top.v
