# PARASITICS AFTER THE LOCKS
# On the tile's second pass, removing the fillers and locking the cells left
# nets marked for new parasitics, and the buffer repair stopped on them
# (EST-0104). The parasitics are estimated and read again before the repair.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_PARASITICS)
}
