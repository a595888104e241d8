source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_patch.odb 6_1_fill.sdc

# CHANGED WIRING
# The changed nets have no wires in the patched database. eco_route.tcl
# routed them and wrote their wiring alone, which is read into it here.
set block [ord::get_db_block]
set names [open $::env(RESULTS_DIR)/6_0_eco_nets.txt]
set changed {}
foreach name [split [read $names] \n] {
  if {$name ne ""} {
    lappend changed [$block findNet $name]
  }
}
close $names
read_def -floorplan_initialize $::env(RESULTS_DIR)/6_0_eco_routed.def
set open_nets [lmap net $changed {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
if {[llength $open_nets]} {
  utl::error FLW 975 "[llength $open_nets] changed nets have no wire: [lrange $open_nets 0 9]"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ROUTING CHECK
# The router saw the other nets as special wiring. Each changed net is checked
# here against the whole layout, in a box round its guides and pins, and a
# violation that involves a changed net stops the stage.
set units [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/eco_check_drc.rpt
set found {}
foreach net $changed {
  set boxes [concat [lmap guide [$net getGuides] {$guide getBox}] [lmap iterm [$net getITerms] {$iterm getBBox}]]
  set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $units}]
  set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $units}]
  set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $units}]
  set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $units}]
  drt::check_drc -box [list $x0 $y0 $x1 $y1] -output_file $report -marker_name eco_check
  set file [open $report]
  set text [string map {"violation type:" "\x01violation type:"} [read $file]]
  close $file
  foreach marker [lrange [split $text \x01] 1 end] {
    dict set found [string trim $marker] 1
  }
}

# A marker without sources is counted against the changed nets.
set sources [lmap net $changed {string cat "net:" [$net getName]}]
set markers {}
set others 0
foreach marker [dict keys $found] {
  set names {}
  regexp {srcs:([^\n]*)} $marker -> names
  set mine [lmap name [split [string trim $names] " "] {expr {$name in $sources ? 1 : [continue]}}]
  if {[llength $mine] || $names eq ""} {
    lappend markers $marker
  } else {
    incr others
  }
}
set file [open $report w]
puts $file [join $markers \n]
close $file
utl::info FLW 976 "[llength $markers] routing violations on the [llength $changed] changed nets, $others between other nets in their boxes"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
if {[llength $markers]} {
  utl::error FLW 977 "the changed nets have [llength $markers] routing violations, listed in eco_check_drc.rpt"
}
