source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_patch.odb 6_1_fill.sdc

# PINS WITHOUT ACCESS
# The detailed router stops on a pin of a kept net that its pin access step
# gives no access point where the kept wire lands (DRT-1231). On the rebuilt
# tile that was a flop's D pin, and the route went on once the net's wire was
# removed, so each such net is routed again from scratch.
set block [ord::get_db_block]
set names [open $::env(ECO_UNROUTE_PINS)]
foreach pin [split [string trim [read $names]] "\n"] {
  if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
    utl::error FLW 991 "cannot read pin $pin"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL"} {
    utl::error FLW 992 "no pin $pin"
  }
  set net [[$inst findITerm $term_name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 993 "[$net getName] routed again for $pin"
}
close $names
write_db $::env(RESULTS_DIR)/6_0_eco_patch.odb
