# After the clock tree

set block [ord::get_db_block]

# SRAM clock pins
# Each macro joins the leaf net of the flop in its own wrapper that stands nearest its clock pin,
# so the macro is clocked with its read-capture register. A macro whose wrapper has no flop goes
# back on the net it came from.
foreach entry $::hix_sram_clocks {
  lassign $entry name pin net_name
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  regsub {[./][^./]+$} $name {} wrapper
  set pin_box [$iterm getBBox]
  set mx [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set my [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set leaf ""
  foreach flop [$block getInsts] {
    set flop_name [$flop getName]
    if {![string match "${wrapper}\[./\]*" $flop_name] || $flop eq $inst} {
      continue
    }
    set clock_pin [$flop findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $mx) + abs($fy - $my)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set leaf [$clock_pin getNet]
    }
  }
  if {$leaf eq ""} {
    set leaf [$block findNet $net_name]
  }
  $iterm connect $leaf
}
utl::info FLW 921 "cts_post.tcl: [llength $::hix_sram_clocks] SRAM clock pins joined the register tree"

# constraints against the tree
# Port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(HIX_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
