# Zonda-HIX top level, release 1.1: the constraints of release 1.0 and one exception for the ECO.
source [file join [file dirname [info script]] hix_top.sdc]

# The register index now also reaches the event counters and their clock gates, which a read
# clears. In shift scan_en holds every flop on SI and every clock gate open, so these functional
# inputs capture nothing, as for the read word, and their hold is dropped.
if {$mode eq "shift"} {
  set_false_path -hold -from [get_clocks hclk] \
    -to [get_pins {u_ahb.u_regs.u_*.count*/D u_ahb.u_regs.u_*.u_count_gate.u_icg/ENA}]
}
