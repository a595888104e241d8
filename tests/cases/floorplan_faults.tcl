read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]

# ORIENTATION
# The west column loses its mirror, so its pins face the die edge.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMax] < $middle} {
    set origin [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$origin
    $inst setPlacementStatus FIRM
  }
}

# PIN SIDE
# One lookup pin moves to the east edge.
place_pin -pin_name lk_valid -layer M4 -location [list [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu / 2}]] -pin_size {0.05 0.05}

# HALO
# A short row runs along the pin side of the first east SRAM.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] > $middle} {
    set box [$inst getBBox]
    odb::dbRow_create $block fault_row [[lindex [$block getRows] 0] getSite] [expr {[$box xMin] - 20 * 54}] [$box yMin] R0 HORIZONTAL 10 54
    break
  }
}

write_db $::env(RESULTS_DIR)/floorplan_faults.odb
