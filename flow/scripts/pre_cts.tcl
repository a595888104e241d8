# CLOCK WIRES
# The platform estimates clock wires at about 51 ohm/um, while the tree is
# routed mostly on M5 at 19, so the builder would over-buffer it.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts SRAM clock pins on a tree of their own, which arrives
# well before the flops' tree. They are taken off the clock here and hung on
# the register tree's nearest leaf once it is built (post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list $inst [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 931 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"
