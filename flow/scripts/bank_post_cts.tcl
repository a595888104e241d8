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

source $::env(FLOW_SCRIPTS)/post_cts.tcl
