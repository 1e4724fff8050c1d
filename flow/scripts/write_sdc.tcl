# Constraints of one mode, written out with the clock references resolved on the routed level
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(HIX_SDC)
write_sdc -no_timestamp $::env(HIX_SDC_OUT)
