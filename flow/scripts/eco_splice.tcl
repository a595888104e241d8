source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_patch.odb 6_1_fill.sdc

# ROUTED WIRING
# eco_route.tcl routed the changed nets and the released ones and wrote their
# wiring alone, which replaces theirs in the patched database.
set block [ord::get_db_block]
set routed {}
foreach list {6_0_eco_nets.txt 6_0_eco_release.txt} {
  if {![file exists $::env(RESULTS_DIR)/$list]} {
    continue
  }
  set names [open $::env(RESULTS_DIR)/$list]
  foreach name [split [read $names] \n] {
    if {$name ne ""} {
      lappend routed [$block findNet $name]
    }
  }
  close $names
}
foreach net $routed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
read_def -floorplan_initialize $::env(RESULTS_DIR)/6_0_eco_routed.def
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  utl::error FLW 975 "[llength $unrouted] nets have no wire: [lrange $unrouted 0 9]"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ROUTING CHECK
# The router saw the other nets as special wiring, and checks no corner
# spacing against it. Each routed net is therefore checked here against the
# whole layout, in a box round its guides and pins.
set units [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/eco_check_drc.rpt
set found {}
foreach net $routed {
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

# A marker without sources is counted against the routed nets. A signal net
# held beside a routed one is released, to be routed again with it in another
# round of eco_route.tcl.
set sources [lmap net $routed {string cat "net:" [$net getName]}]
set markers {}
set others 0
set released {}
foreach marker [dict keys $found] {
  set names {}
  regexp {srcs:([^\n]*)} $marker -> names
  set names [split [string trim $names] " "]
  if {$names ne "" && ![llength [lmap name $names {expr {$name in $sources ? 1 : [continue]}}]]} {
    incr others
    continue
  }
  lappend markers $marker
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$name ni $sources && [string match net:* $name] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set released [$net getName] 1
    }
  }
}
set file [open $report w]
puts $file [join $markers \n]
close $file
utl::info FLW 976 "[llength $markers] routing violations on the [llength $routed] routed nets, $others between other nets in their boxes"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
if {[dict size $released]} {
  set file [open $::env(RESULTS_DIR)/6_0_eco_release.txt a]
  puts $file [join [dict keys $released] \n]
  close $file
  utl::error FLW 978 "[dict size $released] held nets beside the routed ones released for another round"
}
if {[llength $markers]} {
  utl::error FLW 977 "the routed nets have [llength $markers] routing violations, listed in eco_check_drc.rpt"
}
