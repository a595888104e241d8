source $::env(FLOW_SCRIPTS)/post_global_place.tcl

# TIMING REPAIR
# The placer buffers the wide select nets (bucket number, requester's core,
# register address) as chains along their Steiner trees, which cost up to
# 400 ps on the one-cycle stage. Repair sizes them up before legalization,
# with the 60 ps that the one-cycle stage and the return path must keep at the
# slow corner. The port paths stop a little short of that margin, by budget,
# so the repair warns that it could not meet it everywhere.
estimate_parasitics -placement
repair_timing -setup -setup_margin 60 -verbose
global_connect
