# LONG CLOCK LEAVES
# The tree builder clusters sinks only on clock nets of more than 200 of them,
# so a gated clock with fewer is a plain H-tree. Its leaf buffers stand at the
# tree's branch points, which can lie far from a few outlying sinks
# (store_clock had 120 um of leaf wire and 131 ps of clock-pin slew at TT).
# Working flops beyond CTS_LEAF_REACH of their leaf buffer are moved to a copy
# of that buffer placed among them and fed from the same net. Spare flops are
# left to post_cts.tcl.
set block [ord::get_db_block]
set reach [expr {round($::env(CTS_LEAF_REACH) * [$block getDbUnitsPerMicron])}]

set split 0
for {set pass 0} {$pass < 3} {incr pass} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set buffer [$driver getInst]
    set box [$driver getBBox]
    set bx [expr {([$box xMin] + [$box xMax]) / 2}]
    set by [expr {([$box yMin] + [$box yMax]) / 2}]
    set far {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![$master isSequential] || [string match spare_* [[$iterm getInst] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($x - $bx) + abs($y - $by) > $reach} {
        lappend far [list $iterm $x $y]
      }
    }
    if {[llength $far]} {
      lappend leaves [list $net $buffer $far]
    }
  }
  if {![llength $leaves]} {
    break
  }

  # Far sinks within reach of a group's first sink share a copy.
  foreach leaf $leaves {
    lassign $leaf net buffer far
    set groups {}
    foreach sink $far {
      lassign $sink iterm x y
      set joined 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index 0] seed seed_x seed_y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
          lset groups $index end+1 $sink
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend groups [list $sink]
      }
    }

    set index 0
    foreach group $groups {
      set sx 0
      set sy 0
      foreach sink $group {
        set sx [expr {$sx + [lindex $sink 1]}]
        set sy [expr {$sy + [lindex $sink 2]}]
      }
      set name [$buffer getName]_far$index
      set copy [odb::dbInst_create $block [$buffer getMaster] $name]
      set copy_net [odb::dbNet_create $block [$net getName]_far$index]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$buffer findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      set count [llength $group]
      $copy setLocation [expr {$sx / $count}] [expr {$sy / $count}]
      $copy setPlacementStatus PLACED
      utl::info FLW 951 "[$net getName]: $count sinks beyond $::env(CTS_LEAF_REACH) um moved to $name"
      incr split
      incr index
    }
  }
}
utl::info FLW 952 "$split buffers added to long clock leaves"

# SRAM CLOCK PINS
# An SRAM clock pin loads 25 fF, which would slow the flops of the leaf it
# joins by about 40 ps. Each SRAM therefore gets a copy of the nearest ungated
# leaf's buffer, placed beside that buffer and fed from the same net, so that
# the trunk sees one more buffer input and the SRAM's clock arrives with the
# leaf's. post_cts.tcl then has no SRAM left to hang.
proc bank_ungated {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $root} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach entry $::hung_clock_pins {
  lassign $entry owner pin_name root
  set pin [$owner findITerm $pin_name]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e12
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance && [$leaf getName] ne $root && [bank_ungated $leaf $root]} {
      set best_distance $distance
      set best $leaf
    }
  }
  if {$best eq ""} {
    utl::error FLW 953 "no ungated clock leaf found for [$owner getName]"
  }
  set buffer [[$best getFirstOutput] getInst]
  set tag [regsub -all {[^A-Za-z0-9_]} [$owner getName] _]
  set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_$tag]
  set net [odb::dbNet_create $block [$best getName]_$tag]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $net
  $pin connect $net
  $copy setLocation {*}[$buffer getLocation]
  $copy setPlacementStatus PLACED
  utl::info FLW 954 "[$owner getName] clock on [$copy getName], a copy of the buffer of a leaf [format %.1f [expr {$best_distance / 1000.0}]] um away"
}
set ::hung_clock_pins {}
global_connect

# SPARE FLOP SPINES
# Every ungated working flop lies north of y = 140 um, while the spare
# clusters cover the whole strip, so the builder gives the spare flops of the
# south half leaves of their own, up to 153 um from the nearest ungated working
# flop. Spare flops beyond SPARE_CLOCK_REACH of every ungated working flop are
# therefore taken in runs along their column of clusters, cut into pieces of
# at most SPARE_SPINE_FLOPS, and each piece shares one leaf net (a spine) with
# the nearest free ungated working flop that is on no port path and leaves
# another on its old leaf. The spine is driven from the middle of its extent by
# the tree's own leaf buffer of that piece nearest to it, moved there and made
# SPARE_SPINE_BUFFER, so no buffer is added to a working leaf or trunk.
# A spine spans up to 140 um, so its wire sets the slew at its ends. Every
# layer's width table steps from one to five tracks, which rules out a double
# width, so the spines keep the default width and are routed on M4 to M6
# (bank_global_route.tcl finds them by the property bank_spine).
set dbu [$block getDbUnitsPerMicron]
set spine_reach 25
if {[info exists ::env(SPARE_CLOCK_REACH)]} {
  set spine_reach $::env(SPARE_CLOCK_REACH)
}
set spine_root [[[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet] getName]

proc bank_working_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match spare_* [[$iterm getInst] getName]]} {
      incr count
    }
  }
  return $count
}

proc bank_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc bank_by {axis a b} {
  return [expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}]
}

# A flop whose clock the port budgets count from keeps its leaf.
proc bank_on_port_path {inst} {
  set name [$inst getName]
  return [expr {[llength [find_timing_paths -path_delay max -from [get_pins $name/CLK] -to [all_outputs]]] || [llength [find_timing_paths -path_delay max -from [all_inputs] -to [get_pins $name/D]]]}]
}

set anchors {}
set lonely {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || ![bank_ungated $net $spine_root]} {
    continue
  }
  if {![string match spare_*_flop [$inst getName]]} {
    lappend anchors $inst
  } elseif {[bank_working_count $net] == 0} {
    lappend lonely $inst
  }
}
set far {}
set near {}
foreach inst $lonely {
  set nearest 1e12
  foreach anchor $anchors {
    set nearest [expr {min($nearest, [bank_distance $inst $anchor])}]
  }
  if {$nearest > $spine_reach * $dbu} {
    lappend far $inst
  } else {
    lappend near $inst
  }
}

# RUNS
# A column of clusters holds its flops within a few microns in x. A run breaks
# where the column's spacing jumps to over one and a half times its median,
# which is where a spare flop near a working leaf was left out.
set columns {}
set column {}
foreach inst [lsort -command {bank_by 0} $far] {
  if {[llength $column] && [bank_by 0 $inst [lindex $column end]] > 3 * $dbu} {
    lappend columns $column
    set column {}
  }
  lappend column $inst
}
if {[llength $column]} {
  lappend columns $column
}
set runs {}
foreach column $columns {
  set column [lsort -command {bank_by 1} $column]
  set gaps {}
  for {set i 1} {$i < [llength $column]} {incr i} {
    lappend gaps [bank_by 1 [lindex $column $i] [lindex $column [expr {$i - 1}]]]
  }
  set spacing [expr {[llength $gaps] ? [lindex [lsort -integer $gaps] [expr {[llength $gaps] / 2}]] : 0}]
  set run [list [lindex $column 0]]
  foreach inst [lrange $column 1 end] gap $gaps {
    if {$gap > 1.5 * $spacing} {
      lappend runs $run
      set run {}
    }
    lappend run $inst
  }
  lappend runs $run
}

# PIECES
# Longer runs are cut into even pieces. The pieces farthest from a working
# flop choose their working flop first.
set ranked_pieces {}
foreach run $runs {
  set count [expr {int(ceil(double([llength $run]) / $::env(SPARE_SPINE_FLOPS)))}]
  for {set i 0} {$i < $count} {incr i} {
    set piece [lrange $run [expr {$i * [llength $run] / $count}] [expr {($i + 1) * [llength $run] / $count - 1}]]
    set nearest 1e12
    foreach inst $piece {
      foreach anchor $anchors {
        set nearest [expr {min($nearest, [bank_distance $inst $anchor])}]
      }
    }
    lappend ranked_pieces [list $nearest $piece]
  }
}

# SPINES
set spine_master [[ord::get_db] findMaster $::env(SPARE_SPINE_BUFFER)]
set site [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set taken {}
set spine_nets {}
set spined 0
foreach entry [lsort -real -decreasing -index 0 $ranked_pieces] {
  set piece [lindex $entry 1]
  set ranked {}
  foreach anchor $anchors {
    if {[dict exists $taken $anchor] || [bank_working_count [[$anchor findITerm CLK] getNet]] < 2} {
      continue
    }
    set nearest 1e12
    foreach inst $piece {
      set nearest [expr {min($nearest, [bank_distance $inst $anchor])}]
    }
    lappend ranked [list $nearest $anchor]
  }
  set anchor ""
  foreach candidate [lsort -real -index 0 $ranked] {
    if {![bank_on_port_path [lindex $candidate 1]]} {
      set anchor [lindex $candidate 1]
      break
    }
  }

  set xs {}
  set ys {}
  foreach inst [concat $piece [list $anchor]] {
    if {$inst eq ""} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set mx [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set my [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  set driver ""
  set best 1e12
  foreach inst $piece {
    set output [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$output eq "NULL" || ![string match clkbuf_* [[$output getInst] getName]] || [dict exists $taken [$output getInst]]} {
      continue
    }
    lassign [[$output getInst] getLocation] bx by
    set distance [expr {abs($bx - $mx) + abs($by - $my)}]
    if {$distance < $best} {
      set best $distance
      set driver [$output getInst]
    }
  }
  if {$anchor eq "" || $driver eq ""} {
    utl::warn FLW 956 "[llength $piece] spare flops from [[lindex $piece 0] getName] left on leaves of their own: no free working flop or leaf buffer"
    continue
  }
  dict set taken $anchor 1
  dict set taken $driver 1

  set net [[$driver findITerm Y] getNet]
  foreach inst [concat $piece [list $anchor]] {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $net
  }
  # The builder's dummy loads balanced the leaf that the spine replaces.
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkload* [[$iterm getInst] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  $driver swapMaster $spine_master
  $driver setLocation [expr {$mx / $site * $site}] [expr {$my / $row_height * $row_height}]
  $driver setPlacementStatus PLACED
  odb::dbBoolProperty_create $net bank_spine 1
  lappend spine_nets $net
  incr spined [llength $piece]
  utl::info FLW 955 [format "%s: %d spare flops from %s to %s and %s, %.0f um tall" [$net getName] [llength $piece] [[lindex $piece 0] getName] [[lindex $piece end] getName] [$anchor getName] [expr {double([lindex $ys end] - [lindex $ys 0]) / $dbu}]]
}
utl::info FLW 957 "$spined spare flops on [llength $spine_nets] spines, [expr {[llength $far] - $spined}] left on leaves of their own"

# NEAR SPARE FLOPS
# A spare flop within reach joins the leaf of its nearest ungated working flop
# here, where the spines can be left out. Hung on a spine, it would lengthen
# the spine's far end. post_cts.tcl then finds every spare flop on a working
# leaf and removes the emptied leaves.
set hung 0
foreach inst $near {
  set best ""
  set best_distance 1e12
  foreach anchor $anchors {
    set leaf [[$anchor findITerm CLK] getNet]
    if {[lsearch -exact $spine_nets $leaf] >= 0} {
      continue
    }
    set distance [bank_distance $inst $anchor]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  if {$best eq "" || $best_distance > $spine_reach * $dbu} {
    continue
  }
  set pin [$inst findITerm CLK]
  $pin disconnect
  $pin connect $best
  incr hung
}
utl::info FLW 958 "$hung spare flops within $spine_reach um hung on the nearest ungated leaf that is not a spine"

source $::env(FLOW_SCRIPTS)/post_cts.tcl
