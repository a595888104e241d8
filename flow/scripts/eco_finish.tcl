source $::env(SCRIPTS_DIR)/load.tcl

# ROUTED WIRING
# Every net of two or more pins must have a wire after the ECO route.
load_design 6_0_eco_routed.odb 6_1_fill.sdc
set block [ord::get_db_block]
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  utl::error FLW 975 "[llength $unrouted] nets have no wire: [lrange $unrouted 0 9]"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
