source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_RESULTS)/6_final.odb
read_spef $::env(HANDOFF_RESULTS)/6_final.spef

# CONSTRAINTS AS TIMED
# The mode's constraints are read on the routed layout with its tree built,
# so that the port delays written out count from the registers' mean clock
# arrival, as in sign-off, and the file needs no script of its own.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC)
