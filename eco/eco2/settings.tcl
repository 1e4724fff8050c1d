# ECO 2: settings of the ECO stage (eco/eco.tcl)

# The new cones read fl_req_ready from the port, 200 um away, and the reset, whose loads span the
# die. Both would pull the outstanding flags' last gates away from the flags, so new cells start
# near the drivers they read and the registers they feed.
set place_from drivers

# The flow's own stages bar these cells; ECO 1 ran without the list.
set_dont_use $::env(DONT_USE_CELLS)
