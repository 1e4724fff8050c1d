# Repair settings for global routing
if {[info exists ::env(HIX_REPAIR_HOOK)] && $::env(HIX_REPAIR_HOOK) ne ""} {
  source $::env(HIX_REPAIR_HOOK)
}
