# SRAM COLUMNS
# The columns stand on the south edge and leave a band of rows under the
# north pins for the registers behind them. The tag SRAMs head the columns,
# the presence SRAMs sit below them. The west column is mirrored so that
# every SRAM's pins face the strip between the columns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

set tags {}
set presence {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match -nocase *tag* [$inst getName]]} {
    lappend tags $inst
  } else {
    lappend presence $inst
  }
}
if {[llength $tags] != 2 || [llength $presence] != 4} {
  utl::error FLW 821 "expected 2 tag and 4 presence SRAMs, found [llength $tags] and [llength $presence]"
}

set west [list [lindex $tags 0] [lindex $presence 0] [lindex $presence 1]]
set east [list [lindex $tags 1] [lindex $presence 2] [lindex $presence 3]]
set width [[[lindex $tags 0] getMaster] getWidth]
set height [[[lindex $tags 0] getMaster] getHeight]

foreach column [list $west $east] orient {MY R0} x [list [$core xMin] [expr {[$core xMax] - $width}]] {
  set y [expr {[$core yMin] + 2 * (2 * $halo + $height)}]
  foreach inst $column {
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -orientation $orient
    set y [expr {$y - $height - 2 * $halo}]
  }
}
