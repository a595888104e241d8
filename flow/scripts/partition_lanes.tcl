# TOP ROUTING LANES
# The top has no horizontal layer of its own over a partition, and the
# channel above the banks is full. The bank's own routing leaves M6 almost
# empty, so the gaps between its M6 straps in PARTITION_LANES (y from and to,
# in um) are given to the top: the bank routes nothing there, and its
# abstract leaves M6 open there. Each lane spans the core's width and keeps
# one M6 pitch from the straps on either side.
proc partition_lanes {block} {
  set dbu [$block getDbUnitsPerMicron]
  lassign $::env(PARTITION_LANES) from to
  set from [expr {round($from * $dbu)}]
  set to [expr {round($to * $dbu)}]
  set layer [[ord::get_db_tech] findLayer M6]
  set margin [$layer getPitch]
  set core [$block getCoreArea]

  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDX] > [$box getDY]} {
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set straps [lsort -integer -index 0 -unique $straps]

  set lanes {}
  set below {}
  foreach strap $straps {
    lassign $strap y0 y1
    if {$below ne "" && $below >= $from && $y0 <= $to} {
      set lane_y0 [expr {$below + $margin}]
      set lane_y1 [expr {$y0 - $margin}]
      if {$lane_y1 > $lane_y0} {
        lappend lanes [list [$core xMin] $lane_y0 [$core xMax] $lane_y1]
      }
    }
    set below $y1
  }
  if {![llength $lanes]} {
    utl::error FLW 981 "no gap between M6 straps from [expr {double($from) / $dbu}] to [expr {double($to) / $dbu}] um"
  }
  return $lanes
}

# Signal wires and vias on M6 inside the lanes, which would make the abstract
# wrong. They are counted, and the caller fails on any.
proc lane_intruders {block lanes} {
  set layer [[ord::get_db_tech] findLayer M6]
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set intruders {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL" || [$via getTopLayer] ne $layer} {
            continue
          }
        } elseif {[$shape getTechLayer] ne $layer} {
          continue
        }
        foreach lane $lanes {
          lassign $lane x0 y0 x1 y1
          if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
            lappend intruders [$net getName]
            break
          }
        }
      }
    }
  }
  return [lsort -unique $intruders]
}
