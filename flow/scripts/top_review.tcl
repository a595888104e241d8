source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)

# The functional mode is timed as sign-off times it, with the test controls
# held by case analysis. The flow leaves them free for hold repair.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::env(MESH_STOP_AREA) {expr {round($value * $dbu)}}] stop_x0 stop_y0 stop_x1 stop_y1

# CELLS
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getType]
}
puts "instances by type: $counts"
report_design_area

# SETUP AT THE SLOW CORNER
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {capacitance slew fanout} -digits 1

# HOLD AT THE FAST CORNER
report_worst_slack -min -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# GLOBAL ROUTE
# A first global route, allowed to overflow, shows where the channels crowd.
source $::env(PLATFORM_DIR)/fastroute.tcl
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
source $::env(FLOW_SCRIPTS)/top_route_layers.tcl
global_route -congestion_report_file $::env(REPORTS_DIR)/top_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

source $::env(FLOW_SCRIPTS)/top_wire_budget.tcl

# PICTURE BOXES
# Cells are grouped by the unit they belong to, for the layout picture.
set out [open $::env(REPORTS_DIR)/$::env(CHECK_ODB).boxes w]
puts $out "tile [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
puts $out "notch $stop_x0 $stop_y0 $stop_x1 $stop_y1"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group partition
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit]} {
    set group $unit
  } elseif {[string match spare_* [$inst getName]]} {
    set group spare
  } else {
    set group other
  }
  puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
