# SRAM row along the south edge of the SW copy
# Every copy has this edge on the die boundary. The macros stand in back-to-back pairs, pins facing
# the logic gaps, and the pair nearest the spine-facing edge holds buckets 0 to 255.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# macros by master
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    if {![regexp {u_mem([0-9]+)} [$inst getName] -> index]} {
      utl::error FLW 902 "bank_macros.tcl: [$inst getName] is no bank SRAM"
    }
    dict set srams $index $inst
  }
}
if {[dict size $srams] != 8} {
  utl::error FLW 903 "bank_macros.tcl: found [dict size $srams] SRAMs, expected 8"
}
set master [[dict get $srams 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]

# pairs from west to east
# The west macro of a pair is R0 (pins on its west side), the east one MY (pins on its east side).
# A logic column of 9.72 um lies west of every pair, and east of the last pair lies the one that
# holds ECC, compares and the partition pins.
set gap 9.72
set x [expr {$core_x + $gap}]
foreach {west east} {7 6 5 4 3 2 1 0} {
  foreach index [list $west $east] orientation {R0 MY} {
    set inst [dict get $srams $index]
    place_macro -macro_name [$inst getName] -location [list $x $core_y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width}]
  }
  set x [expr {$x + $gap}]
}
