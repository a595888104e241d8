# PARTITION HALOS
# A partition's abstract obstructs M1 to M6 only over its core, so a band of
# about 0.5 um between the core and the outline stays open on the banks' west,
# east and south edges and on remap's north edge. The tile's route used those
# bands: three nets crossed remap along its north edge on M2, and the last
# markers at u_bank2's north-west corner were top wires up to 0.5 um inside
# the bank. Each edge therefore gets an obstruction on M2 to M6 from 50 nm
# outside the outline to the abstract's own obstruction. A band wider than
# 1 um is an opening that the partition leaves on purpose (the banks' M6
# lanes) and gets only the 50 nm outside. On a layer that has pins on an edge
# (M5 on the banks' north edges, M4 on remap's east and west edges and M5 on
# its south edge) the strip covers only the ends of that edge, up to 0.5 um
# short of the outer pins. The banks' east and west edges keep no strip on
# M6, where the lanes cross.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(0.05 * $dbu)}]
set pin_reach [expr {round(0.1 * $dbu)}]
set pin_clearance [expr {round(0.5 * $dbu)}]
set widest_band [expr {round(1.0 * $dbu)}]

set die [$block getDieArea]

set strips 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    utl::error FLW 916 "[$inst getName] is placed [$inst getOrient], and its abstract's bands are read for R0 only"
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1

  # Open bands between the outline and the abstract's obstruction, by layer
  set bands {}
  foreach layer {M2 M3 M4 M5 M6} {
    set obstructed 0
    foreach obstruction [$master getObstructions] {
      if {[[$obstruction getTechLayer] getName] ne $layer} {
        continue
      }
      if {!$obstructed} {
        lassign [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]] ox0 oy0 ox1 oy1
        set obstructed 1
      } else {
        set ox0 [expr {min($ox0, [$obstruction xMin])}]
        set oy0 [expr {min($oy0, [$obstruction yMin])}]
        set ox1 [expr {max($ox1, [$obstruction xMax])}]
        set oy1 [expr {max($oy1, [$obstruction yMax])}]
      }
    }
    if {!$obstructed} {
      utl::error FLW 917 "[$master getName] has no obstruction on $layer"
    }
    foreach {edge band} [list W $ox0 E [expr {[$master getWidth] - $ox1}] S $oy0 N [expr {[$master getHeight] - $oy1}]] {
      dict set bands $layer,$edge [expr {$band <= $widest_band ? $band : 0}]
    }
  }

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
    set west [dict get $bands $layer,W]
    set east [dict get $bands $layer,E]
    set south [dict get $bands $layer,S]
    set north [dict get $bands $layer,N]
    foreach {edge sx0 sy0 sx1 sy1} [list \
        N [expr {$x0 - $halo}] [expr {$y1 - $north}] [expr {$x1 + $halo}] [expr {$y1 + $halo}] \
        S [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y0 + $south}] \
        W [expr {$x0 - $halo}] $y0 [expr {$x0 + $west}] $y1 \
        E [expr {$x1 - $east}] $y0 [expr {$x1 + $halo}] $y1] {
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
  set open {}
  foreach key [lsort [dict keys $bands]] {
    if {[dict get $bands $key] > 0} {
      lappend open [format "%s %.3f" [string map {, " "} $key] [expr {double([dict get $bands $key]) / $dbu}]]
    }
  }
  utl::info FLW 914 "[$inst getName]: pins on [join $spans {, }] um, halo there only beyond them"
  utl::info FLW 918 "[$inst getName]: open bands closed on [join $open {, }] um"
}
utl::info FLW 915 "$strips halo strips around the partitions"
