# CLOCK WIRES
# The tree is estimated on M5, whose resistance is well under the platform's
# average clock wire.
set_wire_rc -clock -layer M5

# SLICE CLOCK PINS
# The slices' clock pins are taken off the net before the tree is built and
# joined to it afterwards by cts_repair.tcl. Left on, the tree builder puts
# them on a macro tree of their own and balances them like registers, while
# a slice needs its clock earlier by the latency of its own tree.
set ::slice_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "wdec_slice"} {
    set pin [$inst findITerm clk]
    lappend ::slice_clock_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}
utl::info FLW 960 "Took [llength $::slice_clock_pins] slice clock pins off the clock net."
