# Port buffers into the channel-mouth regions, and the regions dissolved
# The flow buffers the ports after the regions are made, and a buffer outside a region may not stand
# in it, so the buffer between a port and a region's cell joins that region here, next to its pin.
# Global placement has then put the regions' cells in the mouths. The regions go, so that legalizing
# does not drive the repair's buffers out of them, and the cells stay where they stand.

set block [ord::get_db_block]

proc port_buffer_of {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return ""
}

foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set joined {}
  foreach member [$group getInsts] {
    foreach iterm [$member getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      # the buffer on the far side of this net, if that side is a port
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $member || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        foreach pin_net [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]] {
          if {$pin_net ne "NULL" && [llength [$pin_net getBTerms]] > 0 && [$inst getGroup] eq "NULL"} {
            lappend joined [list $inst [lindex [$pin_net getBTerms] 0]]
          }
        }
      }
    }
  }
  foreach entry [lsort -unique $joined] {
    lassign $entry inst term
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    $group addInst $inst
    lassign [$term getFirstPinLocation] found x y
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$box yMin]), [$box yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
  }
  utl::info FLW 942 "port_region_buffers.tcl: [llength [lsort -unique $joined]] port buffers joined [$group getName]"
}

foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}
