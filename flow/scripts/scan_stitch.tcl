# Scan chains stitched by location after a first global placement
# Flops are ordered along a Hilbert curve over the die and cut into equal runs, so every chain stays
# in one region and the lengths differ by one flop at most. The hclk flops of a level head its first
# chain and meet the clk flops through a lockup latch. SDFHx* has only QN, so every stage inverts,
# and a bit shifted in comes out at scan_out inverted once for each flop behind it.

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(HIX_SCAN_CHAINS)

# first placement
global_placement -density $::env(PLACE_DENSITY)

proc hilbert_index {size x y} {
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# flops by clock
set hclk_flops {}
if {[llength [get_clocks -quiet hclk]] > 0} {
  foreach inst [all_registers -clock [get_clocks hclk] -edge_triggered] {
    lappend hclk_flops [[sta::sta_to_db_inst $inst] getName]
  }
}
set die [$block getDieArea]
set span [expr {max([$die dx], [$die dy])}]
set size 1024
set keyed {hclk {} clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set index [hilbert_index $size [expr {($x - [$die xMin]) * ($size - 1) / $span}] \
    [expr {($y - [$die yMin]) * ($size - 1) / $span}]]
  set domain [expr {[$inst getName] in $hclk_flops ? "hclk" : "clk"}]
  dict lappend keyed $domain [list $index $inst]
}
set hclk_order [lmap item [lsort -integer -index 0 [dict get $keyed hclk]] { lindex $item 1 }]
set clk_order [lmap item [lsort -integer -index 0 [dict get $keyed clk]] { lindex $item 1 }]

# ports by name
set terms {}
foreach bterm [$block getBTerms] {
  dict set terms [$bterm getName] $bterm
}

proc port_net {block terms name} {
  set bterm [dict get $terms $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc pin_centre {terms name} {
  set box [[dict get $terms $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest_flop {flops x y} {
  set best ""
  set nearest ""
  foreach inst $flops {
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  return $nearest
}

# chain ends
# The scan ports keep only a small share of the period at this level, so every chain ends on the
# clk flop nearest its scan_out pin and starts on the one nearest its scan_in pin. The chain that
# the hclk flops head keeps them at its start.
set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set tail [nearest_flop $clk_order {*}[pin_centre $terms "scan_out\[$chain\]"]]
  set clk_order [lsearch -all -inline -not -exact $clk_order $tail]
  lappend tails $tail
  if {$chain == 0 && [llength $hclk_order] > 0} {
    lappend heads ""
    continue
  }
  set head [nearest_flop $clk_order {*}[pin_centre $terms "scan_in\[$chain\]"]]
  set clk_order [lsearch -all -inline -not -exact $clk_order $head]
  lappend heads $head
}

# The clk part of the hclk chain starts at the clk flop nearest the last hclk flop.
if {[llength $hclk_order] > 0} {
  lassign [[lindex $hclk_order end] getLocation] hx hy
  set first [lsearch -exact $clk_order [nearest_flop $clk_order $hx $hy]]
  set clk_order [concat [lrange $clk_order $first end] [lrange $clk_order 0 [expr {$first - 1}]]]
}
set order [concat $hclk_order $clk_order]
set last_hclk [expr {[llength $hclk_order] - 1}]

# chains
# Runs are cut from the curve in order, so that every chain stays in one region, and each run is
# turned to start at the end nearer its head flop. Lengths count the end flops too.
set total [expr {[llength $order] + [llength $tails] + [llength [lsearch -all -inline -not -exact $heads ""]]}]
set base [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set runs {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set head [lindex $heads $chain]
  set length [expr {$base + ($chain < $extra ? 1 : 0) - 1 - ($head ne "" ? 1 : 0)}]
  set run [lrange $order $start [expr {$start + $length - 1}]]
  if {$head ne ""} {
    lassign [$head getLocation] px py
    lassign [[lindex $run 0] getLocation] hx hy
    lassign [[lindex $run end] getLocation] tx ty
    if {abs($tx - $px) + abs($ty - $py) < abs($hx - $px) + abs($hy - $py)} {
      set run [lreverse $run]
    }
    set run [linsert $run 0 $head]
  }
  lappend run [lindex $tails $chain]
  lappend runs $run
  incr start $length
}

# stitching
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set lengths {}
set dropped_nets {}
set hclk_flop [expr {$last_hclk >= 0 ? [lindex $order $last_hclk] : ""}]
set chain 0
foreach run $runs {
  set previous [port_net $block $terms "scan_in\[$chain\]"]
  set position 0
  foreach inst $run {
    set si [$inst findITerm SI]
    $si disconnect
    if {$position > 0 && [lindex $run [expr {$position - 1}]] eq $hclk_flop} {
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup]
      set latch_q [odb::dbNet_create $block scan_lockup_q]
      [$latch findITerm CLK] connect [[$hclk_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      [$latch findITerm Q] connect $latch_q
      puts $report "$chain lockup scan_lockup"
      set previous $latch_q
    }
    $si connect $previous
    puts $report "$chain $position [$inst getName]"
    set previous [[$inst findITerm QN] getNet]
    incr position
  }

  # The RTL drives scan_out from a tie cell: the last QN takes its place behind the port buffer.
  set out_net [port_net $block $terms "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    lappend dropped_nets [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    if {$driver ne ""} {
      odb::dbInst_destroy $driver
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
  }
  lappend lengths [llength $run]
  incr chain
}
close $report

# tie cells left without loads
foreach net [lsort -unique $dropped_nets] {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
    odb::dbNet_destroy $net
  }
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
utl::info FLW 911 "scan_stitch.tcl: $total flops in $chains chains of $shortest to $longest, [llength $hclk_order] on hclk"
if {$longest > 1.1 * $shortest} {
  utl::error FLW 912 "scan_stitch.tcl: chain lengths $shortest to $longest differ by more than 10%"
}
