# PARTIAL BLOCKAGES
# The channel and gap blockages of the floorplan steer global placement only.
# The legaliser takes any blockage as hard, so they are removed before the
# spare clusters, port buffers and legalisation.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(FLOW_SCRIPTS)/top_columns.tcl

# CELLS BELOW THE MOUTHS
# The few cells that global placement left deep in a gap are lifted to its
# mouth, since their nets all climb to the channel.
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
utl::info FLW 953 "$lifted cells lifted from deep in the gaps to y = [format %.1f [expr {double($deep_y) / $dbu}]] um"
source $::env(FLOW_SCRIPTS)/spare_cells.tcl
source $::env(FLOW_SCRIPTS)/top_chains.tcl

# PORT BUFFERS
# The ports are buffered only now, so that each scan output is buffered behind
# the last flop of its chain. The new chain nets need fresh parasitics first.
estimate_parasitics -placement
buffer_ports
global_connect

# The port buffering left scan_mode, whose net reaches the five partitions and
# an inverter across the tile, driven from its pin alone (619 ps of slew on
# the routed tile). An input that still drives more than one pin gets a
# buffer beside its pin.
set block [ord::get_db_block]
set input_master [[ord::get_db] findMaster $::env(INPUT_PORT_BUFFER)]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set loads_net [odb::dbNet_create $block "[$bterm getName]_buffered"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $loads_net
  }
  set buffer [odb::dbInst_create $block $input_master "input_[$bterm getName]"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $loads_net
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 956 "[$bterm getName] buffered at its pin for [llength [$loads_net getITerms]] loads"
}
global_connect

# DEEP PORTS
# The ring's output and the partitions' scan ports sit on the south edge, at
# the foot of the ring strip and the gaps, a bank's height from any logic.
# Their port buffers are moved up to the gap's mouth, next to the logic they
# serve, and the long net between buffer and pin is kept from repair, so that
# no cell stands deep in a gap where no spare cell could reach it. Output
# buffers are sized up to drive that net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel_y 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sf_bank"} {
    set channel_y [expr {max($channel_y, [[$inst getBBox] yMax])}]
  }
}
set deep_y [expr {$channel_y - round($::env(GAP_MOUTH_DEPTH) * $dbu)}]
set buffer_y [expr {$channel_y - round($::env(DEEP_PORT_BUFFER_DEPTH) * $dbu)}]
set output_master [[ord::get_db] findMaster $::env(DEEP_PORT_BUFFER)]
set deep_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$bterm getBBox] yMax] >= $deep_y} {
    continue
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[regexp {^(input|output)[0-9]+$} [[$iterm getInst] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] > 1} {
    utl::error FLW 951 "port [$bterm getName] has [llength $buffers] port buffers"
  }
  lappend deep_nets [$net getName]
  if {![llength $buffers]} {
    continue
  }
  set buffer [lindex $buffers 0]
  if {[$bterm getIoType] eq "OUTPUT"} {
    $buffer swapMaster $output_master
  }
  set pin_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
  $buffer setLocation $pin_x $buffer_y
}
set_dont_touch [get_nets $deep_nets]
utl::info FLW 952 "[llength $deep_nets] port buffers on the south edge moved up to [format %.1f [expr {double($buffer_y) / $dbu}]] um, their port nets kept from repair"
