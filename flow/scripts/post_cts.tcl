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

# Beyond this reach a hung pin gets its leaf buffered.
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

if {[llength $far]} {
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $reach
}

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
