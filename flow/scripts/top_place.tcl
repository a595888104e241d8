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
source $::env(FLOW_SCRIPTS)/spare_cells.tcl
source $::env(FLOW_SCRIPTS)/top_chains.tcl

# PORT BUFFERS
# The ports are buffered only now, so that each scan output is buffered behind
# the last flop of its chain. The new chain nets need fresh parasitics first.
estimate_parasitics -placement
buffer_ports
global_connect
