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
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/top_congestion.rpt

# NOTCH CORNER CUT
# Every wire between the west and east parts of the tile crosses the channel
# below the notch corner. The cut is the vertical line through the corner,
# from the banks' north edge to the notch, and each net is counted once for
# each layer on which a global-route guide crosses it.
set banks_top 0
foreach inst [$block getInsts] {
  if {[string match u_bank* [$inst getName]]} {
    set banks_top [expr {max($banks_top, [[$inst getBBox] yMax])}]
  }
}
set crossings {}
set nets 0
set partition_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMin] < $stop_x0 && [$box xMax] > $stop_x0 && [$box yMax] > $banks_top && [$box yMin] < $stop_y0} {
      lappend layers [[$guide getLayer] getName]
    }
  }
  if {[llength $layers]} {
    incr nets
    foreach layer [lsort -unique $layers] {
      dict incr crossings $layer
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        incr partition_nets
        break
      }
    }
  }
}
set tracks {}
set tech [ord::get_db_tech]
foreach layer {M2 M3 M4 M5 M6 M7} {
  set pitch [[$tech findLayer $layer] getPitch]
  if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    dict set tracks $layer [expr {($stop_y0 - $banks_top) / $pitch}]
  }
}
puts [format "notch corner cut: %d nets across %.2f um of channel, %d of them on partition pins" $nets [expr {double($stop_y0 - $banks_top) / $dbu}] $partition_nets]
puts "  nets by layer: $crossings"
puts "  tracks of the horizontal layers: $tracks"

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
