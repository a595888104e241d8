source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# REPAIR AFTER THE TREE
# The tree stage's hooks edit the netlist through the database (clock gate
# copies, spare flop clocks, chain order, channel buffers), and a repair in
# that same session stopped on a stale pin (ORD-2018), while the same
# database repaired cleanly once loaded afresh. The repair therefore runs here,
# in a session of its own. The constraints are read again now that the tree
# exists, so that the port budgets count from the registers' mean clock
# arrival.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

# Timing repair would remove the channel buffers, so it runs without buffer
# removal. Holding them instead stopped the hold repair (RSZ-3009), because a
# held cell's input is no load that a hold buffer may take.
repair_design_helper
estimate_parasitics -placement
repair_timing_helper -skip_buffer_removal
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
