# CLOCK WIRES
# The tree is estimated on M5, whose resistance is well under the platform's
# average clock wire.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The SRAM clock pins are taken off the net before the tree is built and hung
# on the register tree afterwards. Left on, the tree builder puts them on a
# macro tree of their own that clocks them far from their flops.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}
utl::info FLW 830 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock net."
