# CLOCK GATE TEST ENABLES
# A clock gate copied into another bank column before the tree
# (top_pre_cts.tcl) keeps the test enable net of the gate that it was copied
# from, so its SE pin is reached from that gate's column through the channel,
# where the route detours on the thin layers. Each gate's SE pin is moved to
# the scan enable net of the nearest scan flop that it clocks, which carries
# scan_en as well and stands among the gate's own registers.
set block [ord::get_db_block]
proc gated_scan_flops {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        lappend flops $inst
      } elseif {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $flops
}

set moved 0
set emptied {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  lassign [$gate getLocation] gate_x gate_y
  set nearest ""
  foreach flop [gated_scan_flops [[$gate findITerm GCLK] getNet]] {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $flop
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    continue
  }
  set test_enable [$gate findITerm SE]
  set local [[$nearest findITerm SE] getNet]
  set old [$test_enable getNet]
  if {$old ne $local} {
    $test_enable disconnect
    $test_enable connect $local
    lappend emptied $old
    incr moved
  }
}
utl::info FLW 920 "$moved clock gate test enables moved to the scan enable net of their nearest register"

# A buffer whose net now has no load, such as a channel bridge that served
# only a gate copy's test enable, is removed with its net, and so on up the
# buffer chain.
set removed 0
while {[llength $emptied]} {
  set emptied [lassign $emptied net]
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]] || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend emptied $input
  incr removed
}
utl::info FLW 921 "$removed buffers left without a load removed"

# PARASITICS AFTER THE LOCKS
# On the tile's second pass, removing the fillers and locking the cells left
# nets marked for new parasitics, and the buffer repair stopped on them
# (EST-0104). The parasitics are estimated and read again before the repair.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_PARASITICS)
}
