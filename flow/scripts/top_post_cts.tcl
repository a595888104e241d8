# TREE CELLS BELOW THE MOUTHS
# The tree builder put eleven cells of the register tree (clkbuf_1_0_1_clk_regs
# among them) up to 97 um below the channel in the gap between u_bank1 and
# u_bank2, below every register and every spare cluster, and so over 25 um
# from the nearest spare of each type. They are lifted to the mouth, as the
# placer's cells were, before the partitions' clock pins are balanced against
# the tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel_y 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sf_bank"} {
    set channel_y [expr {max($channel_y, [[$inst getBBox] yMax])}]
  }
}
set deep_y [expr {$channel_y - round($::env(GAP_MOUTH_DEPTH) * $dbu)}]
set lifted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed] || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y < $deep_y} {
    $inst setLocation $x $deep_y
    incr lifted
  }
}
utl::info FLW 913 "$lifted tree cells lifted from deep in the gaps to y = [format %.1f [expr {double($deep_y) / $dbu}]] um"
detailed_placement
estimate_parasitics -placement

# PARTITION CLOCK PINS
# The tree builder delays the top's registers to the latest partition pin plus
# its model's clock tree path, and leaves the other partitions' pins early. In
# flat timing of the first tile, u_bank3's port registers were clocked 143 ps
# before the top's registers that drive them. Each partition's clock pin now
# gets a chain of the tree builder's own delay buffers, so that its port
# registers' mean arrival (the pin's arrival plus the middle of the model's
# clock tree path) comes as close to the mean arrival at the top's registers
# as whole buffers allow, without passing it.
proc clock_tree_path {lib_file} {
  set model [open $lib_file]
  set text [read $model]
  close $model
  set values {}
  foreach bound {min max} {
    set pattern [string map [list BOUND $bound] {timing_type : BOUND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)}]
    if {![regexp $pattern $text - value]} {
      utl::error FLW 905 "no $bound clock tree path in [file tail $lib_file]"
    }
    lappend values $value
  }
  return $values
}

set block [ord::get_db_block]
set top_arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match *DF* [get_property $cell ref_name]] && ![string match spare_* [get_full_name $cell]]} {
    lappend top_arrivals [get_property $pin arrival_max_rise]
  }
}
set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]

set delay_master ""
set delays {}
foreach cell [get_cells delaybuf_*] {
  set input [get_property [get_pins [get_full_name $cell]/A] arrival_max_rise]
  set output [get_property [get_pins [get_full_name $cell]/Y] arrival_max_rise]
  lappend delays [expr {$output - $input}]
  set delay_master [get_property $cell ref_name]
}
if {![llength $delays]} {
  utl::error FLW 906 "the tree builder inserted no delay buffers to take as a step"
}
set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
utl::info FLW 907 [format "top registers' mean clock arrival %.1f ps at SS, delay buffer %s of %.1f ps" $top_mean $delay_master $step]

set delay_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set name [$inst getName]
  set pin_arrival [get_property [get_pins $name/clk] arrival_max_rise]
  lassign [clock_tree_path $::env(VIEWS_DIR)/[$master getName]/[$master getName]_slow.lib] earliest latest
  set port_arrival [expr {$pin_arrival + ($earliest + $latest) / 2.0}]
  set count [expr {max(0, int(floor(($top_mean - $port_arrival) / $step)))}]
  utl::info FLW 908 [format "%s port registers at %.1f ps, %d delay buffers" $name $port_arrival $count]

  set driver_box [[[[$clock_pin getNet] getFirstOutput] getInst] getBBox]
  lassign [list [$driver_box xMin] [$driver_box yMin]] x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] "clkdelay_${name}_$index"]
    set net [odb::dbNet_create $block "clknet_delay_${name}_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$clock_pin getNet]
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr delay_cells
  }
}
utl::info FLW 909 "$delay_cells delay buffers on the partitions' clock pins"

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

# REGISTERS ON TRUNK NETS
# The tree builder left the ring request synchroniser, 80 um west of its
# nearest tree buffer, on a net that drives leaf buffers, and the spare flops
# of the west edge then joined it there: 245 ps of clock-pin slew at TT.
# Registers on a net that also drives tree buffers get a leaf buffer of their
# own among them, which puts them one buffer down like every other register.
set leaf_master [[ord::get_db] findMaster $::env(TRUNK_LEAF_BUFFER)]
set trunk_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
      lappend registers $iterm
    } elseif {[string match BUF* [$master getName]] && ![string match clkload* [[$iterm getInst] getName]]} {
      incr buffers
    }
  }
  if {!$buffers || ![llength $registers]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set leaf [odb::dbInst_create $block $leaf_master "clkbuf_trunk_$trunk_leaves"]
  set leaf_net [odb::dbNet_create $block "clknet_trunk_$trunk_leaves"]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $net
  [$leaf findITerm Y] connect $leaf_net
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  $leaf setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
  $leaf setPlacementStatus PLACED
  utl::info FLW 950 "[llength $registers] registers on tree net [$net getName] moved to a leaf buffer of their own"
  incr trunk_leaves
}
global_connect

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
