# LANES FOR THE TOP
# The bank's own routing keeps off M6 in the top's lanes
# (partition_lanes.tcl). The lanes lie between the M6 straps, so this runs
# after the grid is built.
source $::env(FLOW_SCRIPTS)/partition_lanes.tcl
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
foreach lane [partition_lanes $block] {
  lassign $lane x0 y0 x1 y1
  odb::dbObstruction_create $block $m6 $x0 $y0 $x1 $y1
}
