# New registers of an ECO on the clock tree and the scan chains (sourced by eco.tcl)
# A new flop takes the scan enable of the nearest scan flop and
# joins the chain in front of the nearest clk flop whose scan input comes from another clk flop, so
# that no lockup latch and no other clock lies between them.

proc location {inst} {
  return [$inst getLocation]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc clk_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net ne "NULL" && [regexp {^clknet_leaf_[0-9]+_clk$} [$net getName]]}]
}

# scan flops of the start
set start_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend start_flops $inst
  }
}

proc nearest {place candidates} {
  set best NULL
  set best_distance 0
  foreach inst $candidates {
    set d [distance $place [location $inst]]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}

# clock
# A new gate takes the clk leaf of a register that its flops read, so that launch and capture
# share the tree down to that leaf and the gate's delay stays the only skew between them. Without
# such a register it takes the leaf of the nearest register on an ungated leaf.
set leaf_flops [lmap inst $start_flops {expr {[clk_leaf $inst] ? $inst : [continue]}}]
set feeding {}
set queue [lmap flop $new_flops {[$flop findITerm D] getNet}]
set seen [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[dict exists $start_cells [$driver getName]]} {
      if {[string match SDFH* [[$driver getMaster] getName]] && [clk_leaf $driver]} { lappend feeding $driver }
    } elseif {![string match SDFH* [[$driver getMaster] getName]]} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} { lappend queue [$input getNet] }
      }
    }
  }
}
set feeding [lsort -unique $feeding]
foreach name $clock_boundaries {
  set placeholder [dict get $nets $name]
  foreach iterm [$placeholder getITerms] {
    set inst [$iterm getInst]
    set source [nearest [location $inst] [expr {[llength $feeding] ? $feeding : $leaf_flops}]]
    set leaf [[$source findITerm CLK] getNet]
    $iterm disconnect
    $iterm connect $leaf
    utl::info FLW 961 "eco_registers.tcl: [$inst getName] clocked from [$leaf getName], the leaf of [$source getName]"
  }
  odb::dbNet_destroy $placeholder
  dict unset nets $name
}

# The tree builder puts buffers behind a gate for its sinks; a new gate drives its few flops
# itself, so it gets one drive step for every three of them (an ICGx1 on seven flops read 75 ps of
# clock slew at TT, over the 60 ps limit).
foreach gate $new_gates {
  set sinks [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}]
  set drive [expr {min(5, max(1, ($sinks + 2) / 3))}]
  regexp {_ASAP7_75t_(R|L|SL)$} [[$gate getMaster] getName] -> vt
  $gate swapMaster [$db findMaster ICGx${drive}_ASAP7_75t_$vt]
  utl::info FLW 964 "eco_registers.tcl: [$gate getName] drives $sinks flops as [[$gate getMaster] getName]"
}

# scan enable
foreach inst [concat $new_flops $new_gates] {
  set source [nearest [location $inst] $start_flops]
  set enable [[$source findITerm SE] getNet]
  set iterm [$inst findITerm SE]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $enable
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

# scan chain
# The flop that drives a scan input is found back through the hold buffers on the way.
proc scan_driver {inst} {
  set net [[$inst findITerm SI] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return NULL }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} { return $driver }
    if {![regexp {^(BUF|HB)} $master]} { return NULL }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

if {[llength $new_flops]} {
  set xs [lmap inst $new_flops {lindex [location $inst] 0}]
  set ys [lmap inst $new_flops {lindex [location $inst] 1}]
  set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set candidates {}
  foreach inst $leaf_flops {
    set driver [scan_driver $inst]
    if {$driver ne "NULL" && [dict exists $start_cells [$driver getName]] && [clk_leaf $driver]} {
      lappend candidates $inst
    }
  }
  set next [nearest $centre $candidates]
  if {$next eq "NULL"} { utl::error FLW 962 "eco_registers.tcl: no clk flop to stitch the new flops in front of" }
  set previous [scan_driver $next]
  set scan_in [[$next findITerm SI] getNet]
  lappend boundary_net_names [$scan_in getName]

  # new flops in order of distance, from the one nearest the flop that fed the chain
  set order {}
  set left $new_flops
  set place [location $previous]
  while {[llength $left]} {
    set inst [nearest $place $left]
    lappend order $inst
    set left [lsearch -all -inline -not -exact $left $inst]
    set place [location $inst]
  }
  foreach inst $order {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $scan_in
    set scan_in [[$inst findITerm QN] getNet]
  }
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $scan_in
  utl::info FLW 963 "eco_registers.tcl: [llength $order] flops stitched between [$previous getName] and [$next getName]: [lmap inst $order {$inst getName}]"
}
