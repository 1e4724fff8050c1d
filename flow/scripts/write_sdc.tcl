# Constraints of one mode, written out with the clock references resolved on the routed level
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HIX_ODB)

# The port budgets count from the registers nearest the mean clock arrival, so the references are
# found on sign-off's parasitics of each corner, read before the SDC as sign-off reads them.
foreach {corner spef} $::env(HIX_SPEFS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(HIX_SDC)
write_sdc -no_timestamp $::env(HIX_SDC_OUT)
