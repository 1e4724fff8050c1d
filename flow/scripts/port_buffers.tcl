# Port buffers
# Setup repair may fold a port's buffer into the logic behind it, and the port then drives that
# logic directly, which the block's integration rules forbid. So the net between each signal port
# and its buffer is held as it is from here on. Clock ports are left to the tree builder.

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set held 0
foreach term [[ord::get_db_block] getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term getName] in $clock_ports} {
    continue
  }
  set cells [$net getITerms]
  if {[llength $cells] != 1} {
    continue
  }
  set master [[[lindex $cells 0] getInst] getMaster]
  if {[string match "BUF*" [$master getName]]} {
    $net setDoNotTouch 1
    incr held
  }
}
utl::info FLW 940 "port_buffers.tcl: $held port nets held with their buffers"
