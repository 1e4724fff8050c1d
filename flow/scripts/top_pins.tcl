# Top-level pins
# The 252 key and result pins cannot pass the 11 um mouth of the west channel on one layer, so they
# spread 40 um either side of it on M4 and M6 in turn and turn in through the pin strip. The flash
# pins do the same on the east edge.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set channel_y [expr {$die_height / 2}]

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

proc pin_names {ports bases} {
  set names {}
  foreach base $bases {
    if {![dict exists $ports $base]} {
      utl::error FLW 930 "top_pins.tcl: no port $base"
    }
    lappend names {*}[lsort -dictionary [dict get $ports $base]]
  }
  return $names
}

# Pins along a vertical (x given) or horizontal (y given) edge, alternating between two layers.
proc place_row {names axis edge start step layers} {
  set position $start
  set count 0
  foreach name $names {
    set layer [lindex $layers [expr {$count % 2}]]
    if {$axis eq "x"} {
      set location [list $edge $position]
    } else {
      set location [list $position $edge]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
    incr count
  }
}

# key stream and results on the west edge
set west [pin_names $ports {
  key_valid key_first key_last key_len key_tag key_op key_faddr key_data key_ready
  res_ready res_valid res_tag res_status res_faddr
}]
set step [expr {80.0 / [llength $west]}]
place_row $west x 0 [expr {$channel_y + 40.0}] -$step {M4 M6}

# flash back-end on the east edge
set east [pin_names $ports {
  fl_req_valid fl_req_id fl_req_faddr fl_req_ready
  fl_rsp_valid fl_rsp_id fl_rsp_len fl_rsp_last fl_rsp_data fl_rsp_ready fl_idle
}]
set step [expr {80.0 / [llength $east]}]
place_row $east x $die_width [expr {$channel_y + 40.0}] -$step {M4 M6}

# south edge of the spine, clocks in the middle, AHB and resets west, scan and BIST east
set middle [expr {$die_width / 2}]
set step 0.4
place_row [pin_names $ports {clk}] y 0 [expr {$middle - $step / 2}] $step {M5 M7}
place_row [pin_names $ports {hclk}] y 0 [expr {$middle + $step / 2}] $step {M7 M5}
set south_west [lreverse [pin_names $ports {
  ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hready ahb_haddr ahb_hwdata ahb_hrdata ahb_hreadyout ahb_hresp
  hresetn rst_n
}]]
place_row $south_west y 0 [expr {$middle - 3 * $step / 2}] -$step {M5 M7}
set south_east [pin_names $ports {
  bist_mode bist_done bist_fail scan_en scan_in scan_out
}]
place_row $south_east y 0 [expr {$middle + 3 * $step / 2}] $step {M5 M7}

# every signal port has a place
set placed [concat $west $east $south_west $south_east [pin_names $ports {clk hclk}]]
foreach names [dict values $ports] {
  foreach name $names {
    if {$name ni $placed} {
      utl::error FLW 931 "top_pins.tcl: port $name has no place"
    }
  }
}
