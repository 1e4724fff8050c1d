# Top power grid
# The M7 straps cross the partitions and land on their M6 supply pins. M8 and M9 form the mesh
# under the supply bumps.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# partitions
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "hix_bank"} {
    lappend banks $inst
  }
}

# supply pins
# Each partition's current comes up at its centre column, where its own M7 pair stands. So the M9
# pitch is fitted to the distance between the partition columns, and the VDD and VSS straps stand
# 1.3 um on either side of every centre, each on the side of its own net's M7 strap. At 10.8 um
# the current ran up to 6.8 um along M8 to a source.
set centres {}
foreach inst $banks {
  set box [$inst getBBox]
  lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set centres [lsort -real -unique $centres]
set span [expr {[lindex $centres end] - [lindex $centres 0]}]
set m9_pitch [expr {round(1000 * $span / round($span / 10.8)) / 1000.0}]
set m9_offset [expr {fmod([lindex $centres 0] - 1.3, $m9_pitch)}]

# M8 rows
# A partition has an M6 supply pin of each net every 5.4 um, and M7 carried each pin's current to
# the next M8 strap of its net, up to 4.5 um away at the 10.8 um pitch. M8 carries no signals at
# the top, so its straps take the pins' pitch, placed where the farthest pin row of any copy is
# nearest.
set rows [dict create VDD {} VSS {}]
foreach inst $banks {
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        set middle [ord::dbu_to_microns [expr {([$rect yMin] + [$rect yMax]) / 2}]]
        dict lappend rows $net [format %.3f [expr {fmod($middle, 5.4)}]]
      }
    }
  }
}

set m8_offset 0
set m8_worst 5.4
for {set step 0} {$step < 540} {incr step} {
  set place [dict create VSS [expr {$step * 0.01}] VDD [expr {fmod($step * 0.01 + 2.6, 5.4)}]]
  set worst 0
  foreach net {VDD VSS} {
    foreach row [lsort -real -unique [dict get $rows $net]] {
      set distance [expr {fmod(abs($row - [dict get $place $net]), 5.4)}]
      set worst [expr {max($worst, min($distance, 5.4 - $distance))}]
    }
  }
  if {$worst < $m8_worst} {
    set m8_worst $worst
    set m8_offset [dict get $place VSS]
  }
}
puts "M8 straps every 5.4 um from $m8_offset um, pin rows at most [format %.3f $m8_worst] um away"

# core grid
# The M5 and M7 pitches are half of what they were at first, where the drop reached 5.1% at a
# context register file and 2% under the spine's logic against the top's 1.5%. pdngen's default
# cuts between M6 and M7 and between M8 and M9 break the via spacing rules, so those connections get
# an explicit cut pitch. Straps of M8 and M9 wider than 1 um need 1 um to their neighbours over a
# long run.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset $m8_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $m9_pitch -offset $m9_offset \
  -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs in the spine
# A register file is only 8.36 um wide, so the core's M5 straps met its M4 rails in one or two
# columns and its whole current went through them. Straps at 1.08 um over every macro join each rail
# several times.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_64x64} \
  -orient {R0 MY MX R180} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# partitions
# A partition's current reaches the top through its M6 supply pins, and it is taken at the middle of
# each pin. The M7 straps over a partition are therefore its own, placed so that a VDD and VSS pair
# crosses the partition's centre, where the core grid's pitch left the nearest M7 strap 2.8 um away
# along M6 and that stretch gave four fifths of the drop.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells hix_bank \
  -orient {R0 MX MY R180}
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 5.524 -starts_with POWER
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8}
