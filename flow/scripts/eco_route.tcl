# PATCHED LAYOUT
# The nets that eco_repair.tcl changed are routed in this scratch session and
# spliced back into the patched database by eco_splice.tcl. It reads the DEF,
# because on a database read from .odb the detailed router's access-point
# writer crashes (signal 11 in setAccessPoint) once the held nets are special.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_eco_patch.def
read_guides $::env(RESULTS_DIR)/6_0_eco_patch.guide

# NETS TO ROUTE
# The changed nets, and the held nets released in an earlier round, which
# lose their wires here.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set routed {}
foreach list {6_0_eco_nets.txt 6_0_eco_release.txt} {
  if {![file exists $::env(RESULTS_DIR)/$list]} {
    continue
  }
  set names [open $::env(RESULTS_DIR)/$list]
  foreach name [split [read $names] \n] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 970 "net $name is not in the patched layout"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set routed $net 1
  }
  close $names
}

# WINDOWS
proc net_box {net} {
  set boxes [lmap guide [$net getGuides] {$guide getBox}]
  lappend boxes {*}[lmap iterm [$net getITerms] {$iterm getBBox}]
  lappend boxes {*}[lmap bterm [$net getBTerms] {$bterm getBBox}]
  if {![llength $boxes]} {
    return {}
  }
  set xs [concat [lmap box $boxes {$box xMin}] [lmap box $boxes {$box xMax}]]
  set ys [concat [lmap box $boxes {$box yMin}] [lmap box $boxes {$box yMax}]]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc overlaps {box windows} {
  lassign $box x0 y0 x1 y1
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$x0 <= $wx1 && $wx0 <= $x1 && $y0 <= $wy1 && $wy0 <= $y1} {
      return 1
    }
  }
  return 0
}

# The detailed router can leave a guide by up to a worker's width (seven
# gcells), so the windows reach 10 um beyond it.
set margin [expr {10 * $units}]
set windows {}
dict for {net flag} $routed {
  lassign [net_box $net] x0 y0 x1 y1
  lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# CELLS OUTSIDE THE WINDOWS
# Pin access over the whole bank takes half an hour of CPU time. The router
# only needs the cells that the changed nets can reach, so the others are
# removed from this scratch layout.
set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $windows]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::info FLW 971 "[llength [$block getInsts]] cells kept in [llength $windows] windows, $removed removed"

# HELD WIRES
# Every other net is made special, so that the router neither routes nor
# rips it up. A wire that reaches a window is copied as special wiring, which
# the router keeps as it is, and the others are dropped with their guides.
set held 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set shapes [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [overlaps [net_box $net] $windows]} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes getNextPath $path]} {
      while {[$shapes getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    incr held
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  $net setSpecial
}
utl::info FLW 972 "[dict size $routed] nets to route, $held routed nets held in the windows"

# ROUTING
set vias [lmap via [$block getVias] {$via getName}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -droute_end_iter 10 \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -verbose 1

# A violation left against a held wire cannot be mended in this round, since
# the router keeps that wire. A signal net held there is released, to be
# routed again in the next round with the others.
set violations [detailed_route_num_drvs]
if {$violations} {
  set file [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  set text [read $file]
  close $file
  set released {}
  foreach name [regexp -all -inline {net:\S+} $text] {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![dict exists $routed $net] && [$net getSigType] eq "SIGNAL"} {
      dict set released [$net getName] 1
    }
  }
  if {[dict size $released]} {
    set file [open $::env(RESULTS_DIR)/6_0_eco_release.txt a]
    puts $file [join [dict keys $released] \n]
    close $file
    utl::error FLW 978 "[dict size $released] held nets beside $violations router violations released for another round"
  }
  utl::error FLW 973 "the detailed router left $violations violations on the routed nets"
}

# ROUTED WIRING
# Only the routed nets carry wires now. Their wiring is taken from a DEF of
# this layout, with the vias that the router added, for eco_splice.tcl.
write_def $::env(RESULTS_DIR)/6_0_eco_scratch.def
set scratch [open $::env(RESULTS_DIR)/6_0_eco_scratch.def]
set section ""
set record ""
set via_records {}
set net_records {}
while {[gets $scratch line] >= 0} {
  if {[regexp {^(VIAS|NETS) } $line -> section]} {
    continue
  }
  if {[regexp {^END (VIAS|NETS)} $line]} {
    set section ""
    continue
  }
  if {$section eq ""} {
    continue
  }
  append record " " [string trim $line]
  if {![string match "*;" $record]} {
    continue
  }
  regexp {^ *- (\S+)} $record -> name
  if {$section eq "VIAS"} {
    if {$name ni $vias} {
      lappend via_records [string trim $record]
    }
  } elseif {[regexp -indices {\+ (ROUTED|FIXED|COVER) } $record wiring]} {
    lappend net_records "- $name [string range $record [lindex $wiring 0] end]"
  }
  set record ""
}
close $scratch
file delete $::env(RESULTS_DIR)/6_0_eco_scratch.def

set out [open $::env(RESULTS_DIR)/6_0_eco_routed.def w]
puts $out "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;\nUNITS DISTANCE MICRONS $units ;"
if {[llength $via_records]} {
  puts $out "VIAS [llength $via_records] ;\n[join $via_records \n]\nEND VIAS"
}
puts $out "NETS [llength $net_records] ;\n[join $net_records \n]\nEND NETS\nEND DESIGN"
close $out
utl::info FLW 974 "[llength $net_records] routed nets and [llength $via_records] new vias written"
