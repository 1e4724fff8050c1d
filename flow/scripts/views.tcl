# LEF and Liberty views of the bank for the top, one corner a session
# The SDC is read without its set_driving_cell lines, because write_timing_model would count the
# driving cell into every arc.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

set ::hix_no_driving_cell 1
set ::clock_tree_built 1
read_sdc $::env(HIX_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The top adds its own latency up to the partition pin.
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -library_name hix_bank_$corner $::env(HIX_VIEWS)/hix_bank_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(HIX_VIEWS)/hix_bank.lef
}
