# Clock tree set-up

# The tree is routed on M5, whose resistance is well under the platform's clock wire value.
set_wire_rc -clock -layer M5

# skew bound
# The bound is an option of the tree builder, kept in a hook of the tool set (HIX_CTS_HOOK).
if {[info exists ::env(HIX_CTS_HOOK)] && $::env(HIX_CTS_HOOK) ne ""} {
  source $::env(HIX_CTS_HOOK)
}

# SRAM clock pins
# Left on the clock net, the SRAMs get a macro tree of their own and are clocked well ahead of the
# flops that capture their data. They come off the net here and join the register tree after it.
set ::hix_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![regexp {^fake(ram|regfile)_} [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend ::hix_sram_clocks [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 920 "cts_pre.tcl: [llength $::hix_sram_clocks] SRAM clock pins taken off the tree"
