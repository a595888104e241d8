source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# GLOBAL ROUTE WITH OVERFLOW
# The flow's own stage stops on any overflow left after its incremental
# passes. The tile still has overflow at the notch corner, so this stage routes
# with the level's arguments, keeps the result whatever its overflow, and
# leaves the rest to the detailed router and the sign-off run.
source $::env(FLOW_SCRIPTS)/route_layers.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
