# PIN REGIONS
# The north and west edges lie on the tile's edges, out of the top's reach, so
# the top's wires come to the east and south edges. The hand-off, clock and
# reset, remap's responses and the snoop targets take the east edge from north
# to south, next to the request queue. The lookup register, the presence inputs
# and the register access take the south edge from east to west, towards the
# scheduler, the banks and the ring node. The scan pins face the slice's own
# on the west edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $dbu}]
set height [expr {double([[$block getDieArea] dy]) / $dbu}]
set middle [expr {$height / 2}]

set regions [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    hand_* { dict lappend regions hand $name }
    clk - rst_n { dict lappend regions clock $name }
    mr_* { dict lappend regions response $name }
    tgt_vector* { dict lappend regions target $name }
    lk_* { dict lappend regions lookup $name }
    ret_* { dict lappend regions return $name }
    cfg_* { dict lappend regions access $name }
    scan_* { dict lappend regions test $name }
    default { utl::error FLW 861 "port $name has no pin region" }
  }
}

set_io_pin_constraint -pin_names [dict get $regions hand] -region right:[expr {$middle + 2}]-[expr {$height - 1}]
set_io_pin_constraint -pin_names [dict get $regions clock] -region right:[expr {$middle - 1}]-[expr {$middle + 1}]
set_io_pin_constraint -pin_names [dict get $regions response] -region right:18-[expr {$middle - 2}]
set_io_pin_constraint -pin_names [dict get $regions target] -region right:1-17
set_io_pin_constraint -pin_names [dict get $regions lookup] -region bottom:[expr {$width - 19}]-[expr {$width - 1}]
set_io_pin_constraint -pin_names [dict get $regions return] -region bottom:19-[expr {$width - 20}]
set_io_pin_constraint -pin_names [dict get $regions access] -region bottom:1-18
set_io_pin_constraint -pin_names [dict get $regions test] -region left:[expr {$middle - 10}]-[expr {$middle + 10}]
