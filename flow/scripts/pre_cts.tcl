# CLOCK WIRES
# The platform estimates clock wires at about 51 ohm/um, while the tree is
# routed mostly on M5 at 19, so the builder would over-buffer it.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts SRAM clock pins on a tree of their own, which arrives
# well before the flops' tree. They are taken off the clock here and hung on
# the register tree's nearest leaf once it is built (post_cts.tcl).
set ::hung_clock_pins {}
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::hung_clock_pins [list $inst clk [[$pin getNet] getName]]
  $pin disconnect
  incr srams
}
utl::info FLW 931 "$srams SRAM clock pins taken off the tree"

# SPARE FLOP CLOCKS
# A level whose spare flops stand far from its working registers takes them
# off the clock before the tree (SPARE_FLOPS_OFF_TREE), so that the builder
# spans only the working registers, and hangs each on the nearest leaf after
# it (post_cts.tcl).
if {[info exists ::env(SPARE_FLOPS_OFF_TREE)] && $::env(SPARE_FLOPS_OFF_TREE)} {
  set spares 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_*_flop [$inst getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    lappend ::hung_clock_pins [list $inst CLK [[$pin getNet] getName]]
    $pin disconnect
    incr spares
  }
  utl::info FLW 938 "$spares spare flop clock pins taken off the tree"
}
