# PARTITION HALOS
# The partitions obstruct M1 to M6 up to their edges, and the tile's route
# left its last markers on wires that ran along or turned at those edges:
# spacing to u_bank2's north-west corner on M2, M4 and M5, and M6 shorts into
# remap's east edge where the route dropped from M7 to its pins. A strip of
# 50 nm on each layer along each edge keeps the top's wires clear of them. An
# edge keeps no strip on a layer that has pins there (M5 on the banks' north
# edges, M4 on remap's east and west edges and M5 on its south edge), and the
# banks' east and west edges keep none on M6, where the lanes cross.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(0.05 * $dbu)}]
set pin_reach [expr {round(0.1 * $dbu)}]

set die [$block getDieArea]

set strips 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1

  # Pin layers by edge
  set pinned {}
  foreach iterm [$inst getITerms] {
    set mpins [[$iterm getMTerm] getMPins]
    if {![llength $mpins]} {
      continue
    }
    set layer [[[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer] getName]
    set pin [$iterm getBBox]
    if {[$pin xMin] - $x0 < $pin_reach} {
      dict set pinned $layer,W 1
    }
    if {$x1 - [$pin xMax] < $pin_reach} {
      dict set pinned $layer,E 1
    }
    if {[$pin yMin] - $y0 < $pin_reach} {
      dict set pinned $layer,S 1
    }
    if {$y1 - [$pin yMax] < $pin_reach} {
      dict set pinned $layer,N 1
    }
  }

  # Strips
  foreach layer {M2 M3 M4 M5 M6} {
    foreach {edge sx0 sy0 sx1 sy1} [list \
        N [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] [expr {$y1 + $halo}] \
        S [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] $y0 \
        W [expr {$x0 - $halo}] $y0 $x0 $y1 \
        E $x1 $y0 [expr {$x1 + $halo}] $y1] {
      if {[dict exists $pinned $layer,$edge]} {
        continue
      }
      if {[$master getName] eq "sf_bank" && $layer eq "M6" && $edge in {E W}} {
        continue
      }
      set sx0 [expr {max($sx0, [$die xMin])}]
      set sy0 [expr {max($sy0, [$die yMin])}]
      set sx1 [expr {min($sx1, [$die xMax])}]
      set sy1 [expr {min($sy1, [$die yMax])}]
      if {$sx0 >= $sx1 || $sy0 >= $sy1} {
        continue
      }
      odb::dbObstruction_create $block [$tech findLayer $layer] $sx0 $sy0 $sx1 $sy1
      incr strips
    }
  }
  utl::info FLW 914 "[$inst getName]: no halo on its pin edges ([string map {, " "} [join [lsort [dict keys $pinned]] {, }]])"
}
utl::info FLW 915 "$strips halo strips around the partitions"
