# ----------------------------------------------------------------------------
# cts_pre.tcl
# SRAM clock pins taken off the register tree
# ----------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, and the tree is routed on M5.
set_wire_rc -clock -layer M5

# The SRAMs get their own early branch after the tree is built, so their
# clock pins stay open while the register tree is balanced.
set block [ord::get_db_block]
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  [$inst findITerm clk] disconnect
  incr srams
}
utl::info FLW 931 "Took the clock pins of $srams SRAMs off core_clk."
