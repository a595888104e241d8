source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set faults 0

proc result {check ok text} {
  global faults
  if {$ok} {
    puts "PASS $check: $text"
  } else {
    puts "FAIL $check: $text"
    incr faults
  }
}

proc microns {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# TARGETS
# utilization in percent with macros counted, top routing layer, pin edge and layer
set targets {
  sf_bank {utilization 53 top_layer M6 pin_edge north pin_layer M5}
  sf_remap {utilization 50 top_layer M6}
  sf_slice {top_layer M7}
}
set tolerance 3.0
set chain_limit 1000
set spare_distance 25.0
set slvt_limit 32.0
if {![dict exists $targets $design]} {
  result design 0 "no targets for $design"
  exit 1
}
set target [dict get $targets $design]

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cell_area 0
set tap_area 0
set macro_area 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  switch [$master getType] {
    BLOCK {
      lappend macros $inst
      set macro_area [expr {$macro_area + $area}]
    }
    CORE_WELLTAP {
      set tap_area [expr {$tap_area + $area}]
    }
    CORE {
      lappend cells $inst
      set cell_area [expr {$cell_area + $area}]
    }
  }
}

# UTILIZATION
if {[dict exists $target utilization]} {
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  set wanted [dict get $target utilization]
  result utilization [expr {abs($utilization - $wanted) <= $tolerance}] [format "%.1f%% of the core, target %d%% within %.0f points" $utilization $wanted $tolerance]
}

# ROUTING LAYERS
set top_layer [dict get $target top_layer]
result routing_layers [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] "flow routes up to $::env(MAX_ROUTING_LAYER), target $top_layer"
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        result routing_layers 0 "pin [$bterm getName] is on [$layer getName], above $top_layer"
      }
    }
  }
}

# MACRO ORIENTATION
# The signal pins of every macro must face the middle of the core.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $macros {
  set box [$inst getBBox]
  set pins_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set pins_x [expr {$pins_x + $x}]
      incr pins
    }
  }
  set pins_x [expr {$pins_x / $pins}]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set facing [expr {($pins_x - $centre) * ($middle - $centre) > 0}]
  result orientation $facing "[$inst getName] is [$inst getOrient] at x [microns [$box xMin]], pins [expr {$facing ? {face} : {turn away from}}] the core's middle"
}

# KEEP-OUTS
# No row may come within the halo of a macro.
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set intruders {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$rbox xMax] && [$rbox yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$rbox yMax]} {
      lappend intruders [$row getName]
    }
  }
  result halo [expr {![llength $intruders]}] "[$inst getName] keeps [microns $halo] um free of rows[expr {[llength $intruders] ? ", but [llength $intruders] rows enter it" : ""}]"
}

# PIN SIDES
if {[dict exists $target pin_edge]} {
  set pin_layer [dict get $target pin_layer]
  set wrong {}
  set checked 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr checked
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      lappend wrong "$name unplaced"
      continue
    }
    foreach box [[lindex $bpins 0] getBoxes] {
      if {[$box yMax] != [$die yMax] || [[$box getTechLayer] getName] ne $pin_layer} {
        lappend wrong "$name at x [microns [$box xMin]] y [microns [$box yMax]] on [[$box getTechLayer] getName]"
      }
    }
  }
  result pin_side [expr {![llength $wrong]}] "$checked pins, [llength $wrong] off the north edge or off $pin_layer [lrange $wrong 0 4]"
}

# SCAN CHAINS
# A chain is followed from its scan input through buffers to each scan
# flop's SI pin, and from that flop's QN onwards, until the scan output.
proc is_buffer {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}]
}

proc next_stage {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set upstream [$driver findITerm CLK]
    if {$upstream eq "NULL"} {
      set upstream [$driver findITerm A]
    }
    if {$upstream eq "NULL"} {
      return ""
    }
    set net [$upstream getNet]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set chained 0
set chain 0
while {[set port [$block findBTerm scan_in\[$chain\]]] ne "NULL"} {
  set length 0
  set domains {}
  set stage [next_stage [$port getNet]]
  while {[lindex $stage 0] eq "flop" && $length <= $scan_flops} {
    set flop [lindex $stage 1]
    incr length
    dict set domains [clock_source $flop] 1
    set stage [next_stage [[$flop findITerm QN] getNet]]
  }
  set ends [expr {[lindex $stage 0] eq "port" ? "ends at [lindex $stage 1]" : "is open"}]
  result chains [expr {[lindex $stage 0] eq "port" && $length <= $chain_limit && [dict size $domains] == 1}] "chain $chain has $length flops, clocked from [join [dict keys $domains] {, }], and $ends"
  incr chained $length
  incr chain
}
result chains [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops are in the $chain chains"

# THRESHOLD MIX
set slvt 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / [llength $cells]}]
result threshold_mix [expr {$share <= $slvt_limit}] [format "%.1f%% of %d cells are SLVT, at most %.0f%%" $share [llength $cells] $slvt_limit]

# SPARE DISTANCE
# Every other logic cell must have each spare type within 25 um, measured
# along the routing directions.
set spares {}
foreach inst $cells {
  if {[regexp {^spare_\d+_(\w+)$} [$inst getName] -> role] && $role ne "low"} {
    dict lappend spares [regsub {\d+$} $role {}] [$inst getLocation]
  }
}
set limit [expr {$spare_distance * $dbu}]
dict for {role places} $spares {
  set far 0
  set worst 0
  set worst_name ""
  foreach inst $cells {
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest inf
    foreach place $places {
      set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
    if {$nearest > $limit} {
      incr far
    }
  }
  result spares [expr {$far == 0}] "[llength $places] spare $role, farthest logic cell $worst_name [microns $worst] um away, $far beyond $spare_distance um"
}
if {![dict size $spares]} {
  result spares 0 "no spare cells"
}

puts "check_floorplan: $faults faults"
if {$faults} {
  exit 1
}
