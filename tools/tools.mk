# Tool commands of the build. Every other file names only the roles below.

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# placement and routing, driven through OpenROAD-flow-scripts
PNR := /usr/local/bin/laypnr

# simulation
SIM := poppy

# equivalence
EQUIV := eqcheck

# hooks of the place-and-route tool, sourced by the flow's own scripts
CTS_HOOK = $(ROOT)/tools/cts_skew.tcl
REPAIR_HOOK = $(ROOT)/tools/repair_settings.tcl

# unit benches in the simulator, one run a line of a runs file
SIM_UNIT := tools/sim_unit.sh
