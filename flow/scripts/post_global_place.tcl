source $::env(FLOW_SCRIPTS)/spare_cells.tcl
source $::env(FLOW_SCRIPTS)/scan_chains.tcl

# PORT BUFFERS
# The ports are buffered only now, so that each scan output is buffered behind
# the last flop of its chain. The new chain nets need fresh parasitics first.
estimate_parasitics -placement
buffer_ports
global_connect
