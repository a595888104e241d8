set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM clock pin joins the leaf net of the nearest flop whose clock comes
# from the same root through tree buffers alone, never through a clock gate.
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

foreach entry $::sram_clock_pins {
  lassign $entry sram root
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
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
    utl::error FLW 932 "no clock leaf found for [$sram getName]"
  }
  $pin connect $best
  utl::info FLW 933 "[$sram getName] clock on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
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
if {![info exists ::env(CTS_REPAIR)] || $::env(CTS_REPAIR)} {
  repair_timing_helper {*}$extra_args
}
detailed_placement
check_placement -verbose
