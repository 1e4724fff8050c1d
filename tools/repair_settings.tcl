# Repair settings that only the router has

# Setup repair follows the worst end and stops once that one cannot meet, which leaves ends that
# could. Where a level's worst ends wait for an RTL change, HIX_CLOSE_REACHABLE has it close the
# others all the same.
if {[info exists ::env(HIX_CLOSE_REACHABLE)] && $::env(HIX_CLOSE_REACHABLE)} {
  set_opt_config -close_reachable 1
  utl::info FLW 923 "repair_settings.tcl: setup repair closes every end within reach"
}

# Where a level's SRAM collars must keep their form (a bist_mode mux as the first cell on each macro
# input, and one load on each read-data net), HIX_KEEP_LOGIC stops the repair from rebuilding logic
# and swapping pins.
if {[info exists ::env(HIX_KEEP_LOGIC)] && $::env(HIX_KEEP_LOGIC)} {
  set_opt_config -keep_logic 1
  utl::info FLW 947 "repair_settings.tcl: repair keeps the netlist's logic and pins"
}
