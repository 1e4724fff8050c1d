# After the clock tree

set block [ord::get_db_block]
set db [ord::get_db]

# SRAM clock pins
# Each macro is clocked with the flop of its own wrapper that stands nearest its clock pin. A macro
# pin is as heavy as twenty flops, so it gets a BUFx12f of its own, driven from the parent net of
# that flop's leaf buffer and placed just outside the macro at its clock pin, and is clocked about
# as late as the flop. A macro whose wrapper has no flop on a buffered leaf goes back on the net it
# came from.

# clock net reached from the macro's own net through buffers alone
proc buffered_from {net root} {
  while {$net ne "NULL" && [$net getName] ne $root} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$net ne "NULL"}]
}

set sram_buffers 0
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_R]
foreach entry $::hix_sram_clocks {
  lassign $entry name pin net_name
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  regsub {[./][^./]+$} $name {} wrapper
  set pin_box [$iterm getBBox]
  set mx [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set my [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set nearest ""
  foreach flop [$block getInsts] {
    if {![string match "${wrapper}\[./\]*" [$flop getName]] || $flop eq $inst} {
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
      set nearest $flop
    }
  }
  if {$nearest eq ""} {
    $iterm connect [$block findNet $net_name]
    continue
  }

  set leaf [[$nearest findITerm CLK] getNet]
  set leaf_buffer ""
  foreach driver [$leaf getITerms] {
    if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set leaf_buffer [$driver getInst]
    }
  }

  # The leaf must hang on the macro's own clock with no gate between, or the macro would lose cycles.
  set parent ""
  if {$leaf_buffer ne ""} {
    set parent [[$leaf_buffer findITerm A] getNet]
  }
  if {$parent eq "" || ![buffered_from $parent $net_name]} {
    $iterm connect [$block findNet $net_name]
    continue
  }

  set buffer_name "[string map {. _} $name]_${pin}_buffer"
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  set buffer_net [odb::dbNet_create $block "${buffer_name}_net"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  set macro_box [$inst getBBox]
  set offset [ord::microns_to_dbu 2.0]
  if {$mx - [$macro_box xMin] < [$macro_box xMax] - $mx} {
    set bx [expr {[$macro_box xMin] - $offset - [$buffer_master getWidth]}]
  } else {
    set bx [expr {[$macro_box xMax] + $offset}]
  }
  $buffer setLocation $bx $my
  $buffer setPlacementStatus PLACED
  incr sram_buffers
}
global_connect
detailed_placement
utl::info FLW 921 "cts_post.tcl: [llength $::hix_sram_clocks] SRAM clock pins joined the register tree, $sram_buffers through buffers of their own"

# constraints against the tree
# Port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(HIX_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
if {[info exists ::env(HIX_REPAIR_HOOK)] && $::env(HIX_REPAIR_HOOK) ne ""} {
  source $::env(HIX_REPAIR_HOOK)
}
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SLVT on the paths that still fail
if {[info exists ::env(HIX_VT_SWAP)] && $::env(HIX_VT_SWAP) eq "1"} {
  source [file join [file dirname [info script]] vt_swap.tcl]
}

report_worst_slack -max
report_worst_slack -min
