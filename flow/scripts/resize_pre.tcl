# Repair settings ahead of the first repair
# Settings of the router's own stay in a hook of the tool set (HIX_REPAIR_HOOK), and the design
# keeps them for every later stage.
if {[info exists ::env(HIX_REPAIR_HOOK)] && $::env(HIX_REPAIR_HOOK) ne ""} {
  source $::env(HIX_REPAIR_HOOK)
}
