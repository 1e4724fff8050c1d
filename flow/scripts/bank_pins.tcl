# Partition pins on the east (spine-facing) edge, grouped at the north end

set block [ord::get_db_block]
set die [$block getDieArea]
set edge_x [ord::dbu_to_microns [$die xMax]]
set north_y [ord::dbu_to_microns [$die yMax]]

# Bus bits are listed under their base name so that a bus stays together and in order.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regsub {\[[0-9]+\]$} $name {} base
  dict lappend ports $base $name
}

# The clock sits at the corner, then come the request bus, the response bus and the test pins.
set order {
  clk rst_n
  req_valid req_id req_op req_bucket req_slot req_fp req_faddr req_state req_credit
  rsp_valid rsp_id rsp_status rsp_slot rsp_fp rsp_faddr rsp_free rsp_corrected
  bist_mode bist_done bist_fail scan_en scan_in scan_out
}
foreach base [dict keys $ports] {
  if {$base ni $order} {
    utl::error FLW 901 "bank_pins.tcl: port $base has no place in the pin order"
  }
}

# Four M4 tracks between pins leave room for the top's wires to turn in.
set pitch 0.192
set y [expr {$north_y - 2.0}]
foreach base $order {
  foreach name [lsort -dictionary [dict get $ports $base]] {
    place_pin -pin_name $name -layer M4 -location [list $edge_x $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}
