# Repair settings that only the router has

# Setup repair follows the worst end and stops once that one cannot meet, which leaves ends that
# could. Where a level's worst ends wait for an RTL change, HIX_CLOSE_REACHABLE has it close the
# others all the same.
if {[info exists ::env(HIX_CLOSE_REACHABLE)] && $::env(HIX_CLOSE_REACHABLE)} {
  set_opt_config -close_reachable 1
  utl::info FLW 923 "repair_settings.tcl: setup repair closes every end within reach"
}

