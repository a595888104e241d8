# PARTITION HALOS
# The partitions obstruct M1 to M6 up to their edges, and the tile's route
# left its last markers on wires that ran along or turned at those edges:
# spacing to u_bank2's north-west corner on M2, M4 and M5, and M6 shorts into
# remap's east edge where the route dropped from M7 to its pins. A strip of
# 50 nm on each layer along each edge keeps the top's wires clear of them. On
# a layer that has pins on an edge (M5 on the banks' north edges, M4 on
# remap's east and west edges and M5 on its south edge) the strip covers only
# the ends of that edge, up to 0.5 um short of the outer pins, because with
# the whole edge left open the route still shorted two nets on M5 across
# u_bank2's north-west corner. The banks' east and west edges keep no strip on
# M6, where the lanes cross.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(0.05 * $dbu)}]
set pin_reach [expr {round(0.1 * $dbu)}]
set pin_clearance [expr {round(0.5 * $dbu)}]

set die [$block getDieArea]

set strips 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1

  # Pin spans by layer and edge
  set pinned {}
  foreach iterm [$inst getITerms] {
    set mpins [[$iterm getMTerm] getMPins]
    if {![llength $mpins]} {
      continue
    }
    set layer [[[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer] getName]
    set pin [$iterm getBBox]
    set edges {}
    if {[$pin xMin] - $x0 < $pin_reach} {
      lappend edges W [$pin yMin] [$pin yMax]
    }
    if {$x1 - [$pin xMax] < $pin_reach} {
      lappend edges E [$pin yMin] [$pin yMax]
    }
    if {[$pin yMin] - $y0 < $pin_reach} {
      lappend edges S [$pin xMin] [$pin xMax]
    }
    if {$y1 - [$pin yMax] < $pin_reach} {
      lappend edges N [$pin xMin] [$pin xMax]
    }
    foreach {edge low high} $edges {
      if {[dict exists $pinned $layer,$edge]} {
        lassign [dict get $pinned $layer,$edge] span_low span_high
        set low [expr {min($low, $span_low)}]
        set high [expr {max($high, $span_high)}]
      }
      dict set pinned $layer,$edge [list $low $high]
    }
  }

  # Strips
  foreach layer {M2 M3 M4 M5 M6} {
    foreach {edge sx0 sy0 sx1 sy1} [list \
        N [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] [expr {$y1 + $halo}] \
        S [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] $y0 \
        W [expr {$x0 - $halo}] $y0 $x0 $y1 \
        E $x1 $y0 [expr {$x1 + $halo}] $y1] {
      if {[$master getName] eq "sf_bank" && $layer eq "M6" && $edge in {E W}} {
        continue
      }
      set pieces [list [list $sx0 $sy0 $sx1 $sy1]]
      if {[dict exists $pinned $layer,$edge]} {
        lassign [dict get $pinned $layer,$edge] low high
        set low [expr {$low - $pin_clearance}]
        set high [expr {$high + $pin_clearance}]
        if {$edge in {N S}} {
          set pieces [list [list $sx0 $sy0 $low $sy1] [list $high $sy0 $sx1 $sy1]]
        } else {
          set pieces [list [list $sx0 $sy0 $sx1 $low] [list $sx0 $high $sx1 $sy1]]
        }
      }
      foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        set px0 [expr {max($px0, [$die xMin])}]
        set py0 [expr {max($py0, [$die yMin])}]
        set px1 [expr {min($px1, [$die xMax])}]
        set py1 [expr {min($py1, [$die yMax])}]
        if {$px0 >= $px1 || $py0 >= $py1} {
          continue
        }
        odb::dbObstruction_create $block [$tech findLayer $layer] $px0 $py0 $px1 $py1
        incr strips
      }
    }
  }
  set spans {}
  foreach key [lsort [dict keys $pinned]] {
    lassign [dict get $pinned $key] low high
    lappend spans [format "%s %.3f-%.3f" [string map {, " "} $key] [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
  }
  utl::info FLW 914 "[$inst getName]: pins on [join $spans {, }] um, halo there only beyond them"
}
utl::info FLW 915 "$strips halo strips around the partitions"
