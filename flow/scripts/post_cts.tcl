set block [ord::get_db_block]

# SRAM AND SPARE FLOP CLOCK PINS
# Each pin taken off before the tree joins the leaf net of the nearest working
# flop whose clock comes from the same root through tree buffers alone, never
# through a clock gate.
proc ungated_leaf {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $root} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CLKBUF)} [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

set working {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_*_flop [$inst getName]]} {
    lappend working $inst
  }
}

# Beyond this reach a hung pin or a spare flop is far from its flop.
set reach 25
if {[info exists ::env(SPARE_CLOCK_REACH)]} {
  set reach $::env(SPARE_CLOCK_REACH)
}
set far {}
foreach entry $::hung_clock_pins {
  lassign $entry owner pin_name root
  set pin [$owner findITerm $pin_name]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e12
  foreach inst $working {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [$clock_net getName] eq $root} {
      continue
    }
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance && [ungated_leaf $clock_net $root]} {
      set best_distance $distance
      set best $clock_net
    }
  }
  if {$best eq ""} {
    utl::error FLW 932 "no clock leaf found for [$owner getName]"
  }
  $pin connect $best
  if {[[$owner getMaster] isBlock]} {
    utl::info FLW 933 "[$owner getName] clock on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
  }
  if {$best_distance > $reach * 1000} {
    lappend far [$owner getName]
  }
}
utl::info FLW 935 "[llength $::hung_clock_pins] pins hung on leaves, [llength $far] of them over $reach um from their nearest flop"

# Spare flops taken off the tree and hung far from their leaf get that leaf
# buffered along its length.
if {[llength $far] && [info exists ::env(SPARE_FLOPS_OFF_TREE)] && $::env(SPARE_FLOPS_OFF_TREE)} {
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $reach
}

# SPARE FLOP CLOCKS
# Spare flops stay on the tree, which gives them leaves of their own where no
# working flop is near. A spare flop on such a leaf moves to the leaf of the
# nearest working flop within the reach whose clock is ungated. It never joins
# a gated leaf, since the equivalence check cannot decide the next state of a
# spare flop behind a clock gate. Beyond the reach it keeps its own leaf.
proc clocks_working {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match spare_* [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set spare_root [[[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet] getName]
set ungated {}
foreach inst $working {
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL" && [ungated_leaf $clock_net $spare_root]} {
    lappend ungated $inst
  }
}
set moved 0
set alone 0
foreach inst [$block getInsts] {
  if {![string match spare_*_flop [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {[clocks_working [$pin getNet]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e12
  foreach flop $ungated {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [[$flop findITerm CLK] getNet]
    }
  }
  if {$best eq "" || $best_distance > $reach * 1000} {
    incr alone
    continue
  }
  $pin disconnect
  $pin connect $best
  incr moved
}
utl::info FLW 934 "$moved spare flops moved to ungated leaves of working flops, $alone left on leaves of their own over $reach um from one"

# EMPTY LEAVES
# Tree buffers left driving nothing but the builder's dummy loads are removed,
# and so on up the tree.
set pruned 0
for {set pass 0} {$pass < 16} {incr pass} {
  set empty {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set dummies {}
    set loaded 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
      } else {
        set loaded 1
      }
    }
    if {!$loaded} {
      lappend empty [list $net [$driver getInst] $dummies]
    }
  }
  if {![llength $empty]} {
    break
  }
  foreach entry $empty {
    lassign $entry net driver dummies
    foreach inst [concat $dummies [list $driver]] {
      odb::dbInst_destroy $inst
      incr pruned
    }
    odb::dbNet_destroy $net
  }
}
utl::info FLW 937 "$pruned tree buffers and dummy loads without loads removed"

# TIMING REPAIR
# The constraints are read again now that the tree exists, so that the port
# budgets count from the registers' mean clock arrival. The variable tells
# them so, and turns the clocks to propagated.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
# A level may limit the repair (CTS_REPAIR_ARGS) or leave it out (CTS_REPAIR = 0).
set extra_args {}
if {[info exists ::env(CTS_REPAIR_ARGS)]} {
  set extra_args $::env(CTS_REPAIR_ARGS)
}
# A level may free the kit's delay cells for hold repair (HOLD_DELAY_CELLS),
# which the platform bars everywhere along with the other xp cells.
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
if {![info exists ::env(CTS_REPAIR)] || $::env(CTS_REPAIR)} {
  repair_timing_helper {*}$extra_args
}
detailed_placement
check_placement -verbose
