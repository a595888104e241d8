# CELLS BY COLUMN
# The placer measures a net by its bounding box, which runs straight over a
# bank, while at this level a wire between two gaps must climb one gap, cross
# in the channel and come down the other. A cell in a gap whose other pins lie
# mostly in another gap is therefore moved to that gap, level with those
# pins. Pins in the channel count for no column, since every gap reaches it.
# Nets with more than COLUMN_NET_LIMIT pins are left out.
set block [ord::get_db_block]
set channel_y 0
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sf_bank"} {
    lappend banks [$inst getBBox]
    set channel_y [expr {max($channel_y, [[$inst getBBox] yMax])}]
  }
}
set banks [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $banks]

# Column c lies between bank c-1 and bank c, and its gap is the free strip
# between their edges.
set core [$block getCoreArea]
set gaps {}
set west [$core xMin]
foreach box $banks {
  lappend gaps [list $west [$box xMin]]
  set west [$box xMax]
}
lappend gaps [list $west [$core xMax]]

proc column_at {x banks} {
  set column 0
  foreach box $banks {
    if {$x > ([$box xMin] + [$box xMax]) / 2} {
      incr column
    }
  }
  return $column
}

proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$inst getLocation] x y
  return [list $x $y]
}

set limit $::env(COLUMN_NET_LIMIT)
set moved 0
for {set pass 0} {$pass < 3} {incr pass} {
  set moves 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || ![$inst isPlaced] || [$master getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y >= $channel_y} {
      continue
    }
    set own [column_at $x $banks]
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > $limit} {
        continue
      }
      foreach other $pins {
        if {[$other getInst] eq $inst} {
          continue
        }
        lassign [pin_point $other] px py
        if {$py >= $channel_y} {
          continue
        }
        dict lappend votes [column_at $px $banks] $py
      }
    }
    set best $own
    set best_count [expr {[dict exists $votes $own] ? [llength [dict get $votes $own]] : 0}]
    dict for {column ys} $votes {
      if {[llength $ys] > $best_count} {
        set best $column
        set best_count [llength $ys]
      }
    }
    lassign [lindex $gaps $best] gap_west gap_east
    if {$best != $own && $gap_east - $gap_west >= 2 * [[$inst getMaster] getWidth]} {
      set ys [lsort -integer [dict get $votes $best]]
      set width [[$inst getMaster] getWidth]
      set new_x [expr {max($gap_west, ($gap_west + $gap_east - $width) / 2)}]
      $inst setLocation $new_x [lindex $ys [expr {[llength $ys] / 2}]]
      incr moves
    }
  }
  incr moved $moves
  if {!$moves} {
    break
  }
}
utl::info FLW 944 "$moved cells moved to the gap of the column that holds most of their pins"
