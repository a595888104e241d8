source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# SPARE FLOP SPINES
# The router gives the clock layers (M4 to M6) only to clock nets that drive
# no flop, so a spine, being a leaf, lands on M3 at 36 ohm/um. The spines are
# routed again on their own on SPINE_ROUTING_LAYERS, where the vertical layer
# (M5) has about half that, and their routes replace the first ones. The
# other nets' routes are read back from a segment file, since routing a few
# nets leaves the router holding only theirs.
set spines {}
foreach net [[ord::get_db_block] getNets] {
  if {[odb::dbBoolProperty_find $net bank_spine] ne "NULL"} {
    lappend spines $net
  }
}
if {[llength $spines]} {
  set segments $::env(RESULTS_DIR)/5_1_grt_all.segments
  set spine_segments $::env(RESULTS_DIR)/5_1_grt_spines.segments
  grt::write_segments $segments
  set_routing_layers -signal $::env(SPINE_ROUTING_LAYERS)
  foreach net $spines {
    grt::add_net_to_route $net
  }
  global_route -allow_congestion
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  grt::write_segments $spine_segments

  set names {}
  foreach net $spines {
    dict set names [$net getName] 1
  }
  set merged $::env(RESULTS_DIR)/5_1_grt_merged.segments
  set in [open $segments]
  set out [open $merged w]
  set keep 1
  set heading 1
  while {[gets $in line] >= 0} {
    if {$heading} {
      set keep [expr {![dict exists $names $line]}]
      set heading 0
    } elseif {$line eq ")"} {
      set heading 1
    }
    if {$keep} {
      puts $out $line
    }
  }
  close $in
  set in [open $spine_segments]
  puts -nonewline $out [read $in]
  close $in
  close $out
  grt::read_segments $merged
  utl::info FLW 959 "[llength $spines] spines routed again on $::env(SPINE_ROUTING_LAYERS)"
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON GLOBAL-ROUTE PARASITICS
# As the stock stage: slew, capacitance and fanout, then setup and hold, each
# followed by legalisation and an incremental route of the nets it changed.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# SPINE SLEW
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach net $spines {
  set worst 0
  set worst_pin ""
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set lengths {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
  set layers {}
  dict for {layer length} $lengths {
    if {$length >= 1000} {
      lappend layers "$layer [expr {$length / 1000}]"
    }
  }
  utl::info FLW 960 [format "%s: clock-pin slew %.1f ps at %s (slow corner), guides %s um" [$net getName] $worst $worst_pin [join $layers ", "]]
}

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
