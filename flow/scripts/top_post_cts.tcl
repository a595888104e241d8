# SPARE FLOP CLOCKS BY COLUMN
# The shared hook hangs each spare flop on the leaf of the nearest working
# flop by straight distance, which at this level can lie across a bank, where
# the leaf's wire would have to run up one gap and down the next. Here the
# distance between two points in different columns is taken through the
# channel, and the spares are hung before the shared hook runs.
set block [ord::get_db_block]
set channel_y 0
set column_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sf_bank"} {
    set box [$inst getBBox]
    lappend column_edges [expr {([$box xMin] + [$box xMax]) / 2}]
    set channel_y [expr {max($channel_y, [$box yMax])}]
  }
}

proc column_of {x edges} {
  set column 0
  foreach edge $edges {
    if {$x > $edge} {
      incr column
    }
  }
  return $column
}

proc path_length {x1 y1 x2 y2 edges channel_y} {
  if {[column_of $x1 $edges] == [column_of $x2 $edges] || ($y1 >= $channel_y && $y2 >= $channel_y)} {
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
  }
  return [expr {abs($x1 - $x2) + abs($channel_y - min($y1, $channel_y)) + abs($channel_y - min($y2, $channel_y))}]
}

proc leaf_is_ungated {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $root} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_*_flop [$inst getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      lappend leaves [concat [$inst getLocation] [list $net]]
    }
  }
}

set reach [expr {$::env(SPARE_CLOCK_REACH) * 1000}]
set remaining {}
set far 0
foreach entry $::hung_clock_pins {
  lassign $entry owner pin_name root
  if {![string match spare_*_flop [$owner getName]]} {
    lappend remaining $entry
    continue
  }
  lassign [$owner getLocation] x y
  set best ""
  set best_length 1e12
  foreach leaf $leaves {
    lassign $leaf fx fy net
    if {[$net getName] eq $root} {
      continue
    }
    set length [path_length $x $y $fx $fy $column_edges $channel_y]
    if {$length < $best_length && [leaf_is_ungated $net $root]} {
      set best_length $length
      set best $net
    }
  }
  if {$best eq ""} {
    utl::error FLW 940 "no clock leaf found for [$owner getName]"
  }
  [$owner findITerm $pin_name] connect $best
  if {$best_length > $reach} {
    incr far
  }
}
set ::hung_clock_pins $remaining
utl::info FLW 943 "spare flops hung on leaves in their own column, $far of them over $::env(SPARE_CLOCK_REACH) um from their flop"

# A far spare flop is left on its leaf unbuffered, since a repeater there
# would delay the working flops of that leaf as well. The spare clusters keep
# to the rows where the logic is, so none is expected.
if {$far} {
  utl::warn FLW 948 "$far spare flops hung over $::env(SPARE_CLOCK_REACH) um from their leaf's nearest flop"
}

source $::env(FLOW_SCRIPTS)/top_scan_order.tcl
source $::env(FLOW_SCRIPTS)/top_bridges.tcl

# CLOCK INPUT BUFFERS
# The tree builder puts each clock's root buffers among their sinks, 96 um
# from the clk pin, so the port drove that wire alone. On global-route
# parasitics it read 255 ps of slew and 62 ps between the roots of the
# registers' tree and the partitions' tree, which the hold checks between the
# two trees take as skew. A buffer beside each clock pin now drives the
# roots, and its delay is common to every path.
proc buffer_clock_port {block port master} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set roots {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend roots [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
  }
  # The port keeps its net, which the netlist names after the port, and the
  # roots move to a net of their own.
  set roots_net [odb::dbNet_create $block "${port}_buffered"]
  $roots_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $roots_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_port_$port"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $roots_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 949 "$port buffered at its pin, [llength $roots] roots up to [format %.1f [expr {[tcl::mathfunc::max {*}$roots] / 1000.0}]] um away"
}
foreach port {clk ring_clk} {
  buffer_clock_port $block $port $::env(CLOCK_PORT_BUFFER)
}
detailed_placement
check_placement -verbose
