# Top-level macros around and in the spine
# The partition is drawn as the SW copy, with its SRAMs along the south edge and its pins at the
# north end of its east edge. The other copies are mirrored so that every copy has its SRAMs on the
# die edge and its pins at the die centre.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# macros by master and instance name
set found {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![regexp {(u_bank[0-9]|u_kbuf_mem[0-9]|u_ctx_mem[0-9])} [$inst getName] -> key]} {
    utl::error FLW 940 "top_macros.tcl: macro [$inst getName] has no place in the floorplan"
  }
  dict set found $key $inst
}

proc place_fixed {found key x y orientation} {
  set inst [dict get $found $key]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc macro_size {found key} {
  set master [[dict get $found $key] getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# partitions
# A strip of 92 sites (4.97 um) stays free along the west and east die edges for the pins' turn
# into the channels, which are the gap between north and south copies.
set strip 4.968
lassign [macro_size $found u_bank0] bank_width bank_height
set east_x [expr {$die_width - $strip - $bank_width}]
set north_y [expr {$die_height - $bank_height}]
place_fixed $found u_bank0 $strip 0 R0
place_fixed $found u_bank1 $strip $north_y MX
place_fixed $found u_bank2 $east_x $north_y R180
place_fixed $found u_bank3 $east_x 0 MY

# key buffer at the north end of the spine
# Two back-to-back pairs stand with their tops on the die edge. Ingest writes from the west and
# verify reads from the east, and the middle column serves both.
set spine_west [expr {$strip + $bank_width}]
set spine_width [expr {$east_x - $spine_west}]
lassign [macro_size $found u_kbuf_mem0] sram_width sram_height
set column [expr {($spine_width - 4 * $sram_width) / 3}]
set y [expr {$die_height - $sram_height}]
set x [expr {$spine_west + $column}]
foreach {west east} {0 1 2 3} {
  place_fixed $found u_kbuf_mem$west $x $y R0
  place_fixed $found u_kbuf_mem$east [expr {$x + $sram_width}] $y MY
  set x [expr {$x + 2 * $sram_width + $column}]
}

# context SRAMs back to back in the middle of the spine, south of the crossbar
lassign [macro_size $found u_ctx_mem0] context_width context_height
set x [expr {$spine_west + $spine_width / 2 - $context_width}]
set y 60.0
place_fixed $found u_ctx_mem0 $x $y R0
place_fixed $found u_ctx_mem1 [expr {$x + $context_width}] $y MY

# plain channels
# The channels between north and south copies and the pin strips carry wires and their repeaters.
# Soft blockages keep the placer's logic out of them, while repair may still put buffers there.
set south [[dict get $found u_bank0] getBBox]
set north [[dict get $found u_bank1] getBBox]
set south_east [[dict get $found u_bank3] getBBox]
set die_top [$die yMax]
set die_right [$die xMax]
set channels [list \
  [list 0 [$south yMax] [$south xMax] [$north yMin]] \
  [list [$south_east xMin] [$south yMax] $die_right [$north yMin]] \
  [list 0 0 [$south xMin] $die_top] \
  [list [$south_east xMax] 0 $die_right $die_top]]
foreach channel $channels {
  set blockage [odb::dbBlockage_create $block {*}$channel]
  $blockage setSoft
}
