# PIN REGIONS
# The request queue and the mesh stop's clock lie east, so the hand-off, the
# clock and reset, remap's responses and the targets for the snoop queue take
# the east edge from north to south. The scheduler sits off the south-east
# corner and the return bus comes up from the banks, so the lookup register
# and the presence inputs take the south edge from east to west. The ring node
# and the slice's scan pins lie west, so the register access takes the west end
# of the south edge and the scan pins the west edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set side [expr {double([[$block getDieArea] dx]) / $dbu}]
set middle [expr {$side / 2}]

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

set_io_pin_constraint -pin_names [dict get $regions hand] -region right:[expr {$middle + 2}]-[expr {$side - 1}]
set_io_pin_constraint -pin_names [dict get $regions clock] -region right:[expr {$middle - 1}]-[expr {$middle + 1}]
set_io_pin_constraint -pin_names [dict get $regions response] -region right:18-[expr {$middle - 2}]
set_io_pin_constraint -pin_names [dict get $regions target] -region right:1-17
set_io_pin_constraint -pin_names [dict get $regions lookup] -region bottom:[expr {$side - 19}]-[expr {$side - 1}]
set_io_pin_constraint -pin_names [dict get $regions return] -region bottom:19-[expr {$side - 20}]
set_io_pin_constraint -pin_names [dict get $regions access] -region bottom:1-18
set_io_pin_constraint -pin_names [dict get $regions test] -region left:[expr {$middle - 10}]-[expr {$middle + 10}]
