# Clock wires estimated on M5, where the tree is routed. The platform's
# clock wire estimate assumes 51 ohm/um against 19 on M5, which overbuilds
# the tree.
set_wire_rc -clock -layer M5

# The tree builder puts the SRAMs on one macro tree with the clock gates,
# and balances that tree against the registers' by delay buffers only. Their
# clock pins are taken off the clock here and hung on the register tree
# after it is built (wedge_clock_balance.tcl).
set unhung 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [regexp {clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      incr unhung
    }
  }
}
utl::info FLW 189 "$unhung SRAM clock pins off the clock until the tree is built"
