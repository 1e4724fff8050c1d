# Port buffers
# The port buffering before placement leaves out some inputs that drive a single gate (key_valid
# among them), and setup repair may fold a port's buffer into the logic behind it. Either way the
# port drives logic directly, which the block's integration rules forbid. So every signal input
# without a buffer of its own gets one here, and the net between each signal port and its buffer is
# held as it is from here on. Clock ports are left to the tree builder.

set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc port_buffer {net} {
  set cells [$net getITerms]
  if {[llength $cells] != 1} {
    return ""
  }
  set master [[[lindex $cells 0] getInst] getMaster]
  if {[string match "BUF*" [$master getName]]} {
    return [$master getName]
  }
  return ""
}

# the buffer that the other ports got
set buffer_cells {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    set cell [port_buffer $net]
    if {$cell ne ""} {
      dict incr buffer_cells $cell
    }
  }
}
set buffer_cell [lindex [lsort -stride 2 -index 1 -integer -decreasing $buffer_cells] 0]

set added 0
set held 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term getName] in $clock_ports} {
    continue
  }
  if {[$term getIoType] eq "INPUT" && [port_buffer $net] eq "" && [llength [$net getITerms]] > 0} {
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name port_buffer -net_name port_net
    incr added
  }
  if {[port_buffer $net] ne ""} {
    $net setDoNotTouch 1
    incr held
  }
}
utl::info FLW 940 "port_buffers.tcl: $added input buffers added ($buffer_cell), $held port nets held with their buffers"
