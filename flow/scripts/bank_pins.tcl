# PIN REGIONS
# Every pin is on the north edge. The presence vector and the live index go
# west to remap, so they sit at the west end. The other result fields and the
# scan pins go east past the notch corner, so they sit at the east end. The
# lookup bus and the controls take the middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $dbu}]

set regions [dict create west {} middle {} scan {} east {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  } elseif {[string match rs_presence* $name] || [string match rs_live* $name]} {
    dict lappend regions west $name
  } elseif {[string match rs_* $name]} {
    dict lappend regions east $name
  } elseif {[string match scan_in* $name] || [string match scan_out* $name]} {
    dict lappend regions scan $name
  } else {
    dict lappend regions middle $name
  }
}

set_io_pin_constraint -pin_names [dict get $regions west] -region top:0-8
set_io_pin_constraint -pin_names [dict get $regions middle] -region top:8-[expr {$width - 13}]
set_io_pin_constraint -pin_names [dict get $regions scan] -region top:[expr {$width - 13}]-[expr {$width - 8}]
set_io_pin_constraint -pin_names [dict get $regions east] -region top:[expr {$width - 8}]-$width
