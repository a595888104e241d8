source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_SCRIPTS)/top_partition_halo.tcl

# GLOBAL ROUTE
# The stage keeps its result whatever the overflow left, which is reported,
# so that a tile with a few crowded global cells still reaches the repair on
# global-route parasitics and the detailed router.
source $::env(FLOW_SCRIPTS)/route_layers.tcl
source $::env(FLOW_SCRIPTS)/top_route_layers.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# The constraints are read again as every stage after the tree reads them, so
# that the partitions' clock pins are timed through the tree. Their port
# budgets pick a reference register from the clock arrivals as they are read,
# so the global route's parasitics come first, and again for the port loads.
set ::clock_tree_built 1
estimate_parasitics -global_routing
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout

# REPAIR ON GLOBAL-ROUTE PARASITICS
# Slew, capacitance and fanout first, then setup and hold, each followed by
# legalisation and a new global route of the whole tile. An incremental route
# does not end while overflow is left in the channel, since it keeps ripping
# up the nets there, so the tile is routed again from scratch, after the
# pins' access points are found again for the cells that moved.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
detailed_placement
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

estimate_parasitics -global_routing
# Timing repair would remove the channel buffers, so it runs without buffer
# removal. Holding them instead stopped the hold repair (RSZ-3009), because a
# held cell's input is no load that a hold buffer may take.
repair_timing_helper -setup -skip_buffer_removal

# Hold is repaired in a call of its own down to a setup margin of 0, since a
# hold buffer in front of a scan hop's SI leaves the functional paths alone.
# Scan hops from spare flops on ungated leaves into gated words still stop
# the repair at about -50 ps (RSZ-0064), for a cause not yet found.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
detailed_placement
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout
source $::env(FLOW_SCRIPTS)/top_wire_budget.tcl
source $::env(FLOW_SCRIPTS)/top_port_clocks.tcl
port_register_leaves

# LAYERS FOR THE DETAILED ROUTER
source $::env(FLOW_SCRIPTS)/top_guide_check.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
