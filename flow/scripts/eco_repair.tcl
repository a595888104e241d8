source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# CONSTRAINTS AND PARASITICS
# The port budgets take as reference the register nearest the mean clock
# arrival when the constraints are read, so the extracted parasitics are read
# first. Read the other way round, the reference was picked on unloaded wires
# and the tile's request-link hold read 45 ps better than on extraction. The
# placement estimate goes first of all, so that the nets that the repair
# creates get estimated parasitics instead of wire load models. The
# parasitics are read again after the constraints, because a load set after
# them is timed wrongly until they are.
set ::clock_tree_built 1
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_PARASITICS)
}
read_sdc $::env(LEVEL_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_PARASITICS)
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

# NET SNAPSHOT
# A net whose pins change keeps its old wire, which no longer fits its pins,
# so its wire is removed and the net routed again. A pin also changes when its
# shapes move, as they do for a resized or moved cell.
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before [$net getName] [net_pins $net]
  }
}

# REPAIR
# Every cell already placed is locked, so that only the new buffers and the
# resized cells are legalised, into the space of the removed fillers.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst [[$inst getMaster] getName]
  }
}
set_dont_use $::env(DONT_USE_CELLS)
# An incremental global route does not end while overflow is left, so a level
# with overflow (ECO_FULL_GLOBAL_ROUTE) is routed globally again in full by
# eco_route.tcl instead.
set incremental [expr {![info exists ::env(ECO_FULL_GLOBAL_ROUTE)]}]
if {$incremental} {
  global_route -start_incremental
}
# A level's own edits (ECO_PRE_REPAIR_TCL) come first, so that the repair
# sees them.
if {[info exists ::env(ECO_PRE_REPAIR_TCL)]} {
  source $::env(ECO_PRE_REPAIR_TCL)
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning

# The kit's hold delay cells are freed for the hold repair alone, since the
# buffer repair had taken HB1xp67 as a wire buffer on the tile.
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
# INPUT HOLD MARGINS
# The inputs in ECO_INPUT_HOLD_MARGINS (clock, ports and ps, in threes) are
# repaired against a minimum input delay lowered by their margin, which is
# then set back to the constraints' 0, so that the constraints written here
# keep the level's budgets. The lowered delay names the reference register
# that the constraints chose, so that it replaces their budget instead of
# adding a second one.
set lowered {}
if {[info exists ::env(ECO_INPUT_HOLD_MARGINS)]} {
  foreach {clock ports margin} $::env(ECO_INPUT_HOLD_MARGINS) {
    set chosen [array names ::clock_arrival::chosen "$clock,*"]
    if {[llength $chosen] != 1} {
      utl::error FLW 919 "expected one reference register of $clock in the constraints, found [llength $chosen]"
    }
    set reference [list -clock $clock -reference_pin $::clock_arrival::chosen([lindex $chosen 0])]
    set_input_delay {*}$reference -min [expr {-$margin}] [get_ports $ports]
    lappend lowered $reference $ports
  }
  report_worst_slack -min
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
foreach {reference ports} $lowered {
  set_input_delay {*}$reference -min 0 [get_ports $ports]
}

# A cell that the repair sized up stays locked where it stood and overlapped
# its neighbours on the tile (DPL-0033 in the fill), so it is freed first.
set resized 0
foreach {inst master} $locked {
  if {[[$inst getMaster] getName] ne $master} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
utl::info FLW 910 "$resized resized cells legalised with the new buffers"
detailed_placement
foreach {inst master} $locked {
  $inst setPlacementStatus PLACED
}

# CHANGED NETS
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend changed $name
  }
}
if {$incremental} {
  global_route -end_incremental
}

# A cell swapped for its twin of another threshold keeps its pins, but its
# nets lose their wires in the repair, so every net left without a wire is
# routed again as well.
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL" || [$net getName] in $changed} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend changed [$net getName]
    incr unwired
  }
}
utl::info FLW 947 "[llength $changed] nets to route again, $unwired of them left without a wire by the repair"

# PATCHED LAYOUT
# The changed nets are routed by eco_route.tcl in a session of its own, on
# this database with its guides.
set names [open $::env(RESULTS_DIR)/6_0_eco_nets.txt w]
puts $names [join $changed \n]
close $names
write_db $::env(RESULTS_DIR)/6_0_eco_patch.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
