source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# REPAIR AFTER THE TREE
# The tree stage's hooks edit the netlist through the database (clock gate
# copies, spare flop clocks, chain order, channel buffers), and a repair in
# that same session stopped on a stale pin (ORD-2018), while the same
# database repaired cleanly once loaded afresh. The repair therefore runs here,
# in a session of its own. The constraints are read again now that the tree
# exists, so that the port budgets count from the registers' mean clock
# arrival. Their reference register is picked from the clock arrivals as they
# are read, so the wires are estimated first, and again for the port loads.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# A session of its own starts with every cell free, and the repair here had
# resized two spare flops to SDFHx2, so the flow's cell list is set again.
set_dont_use $::env(DONT_USE_CELLS)

# Timing repair would remove the channel buffers, so it runs without buffer
# removal. Holding them instead stopped the hold repair (RSZ-3009), because a
# held cell's input is no load that a hold buffer may take.
repair_design_helper
estimate_parasitics -placement
# The hold delay cells are freed after the buffer repair, which would
# otherwise take them as wire buffers.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing_helper -skip_buffer_removal

# CLOCK-PIN SLEW
# Sign-off allows 60 ps of slew at a clock pin at TT, and the routed tree read
# up to 78 ps at the registers of a few gated leaves, which the tree builder
# sizes against the kit's 320 ps. A tree buffer whose clock pins read over
# CLOCK_PIN_SLEW on this estimate at SS is sized up one step at a time; the
# estimate read 67 ps where the routed tile gave 78 ps at TT.
set tree_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set sized_up 0
for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $::env(CLOCK_PIN_SLEW)} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] == 1} {
      set cell [get_cells -of_objects $driver]
      if {[lsearch $tree_sizes [get_property $cell ref_name]] >= 0} {
        dict set drivers [get_full_name $cell] $cell
      }
    }
  }
  set changed 0
  dict for {name cell} $drivers {
    set size [lsearch $tree_sizes [get_property $cell ref_name]]
    if {$size < [llength $tree_sizes] - 1} {
      replace_cell $cell [lindex $tree_sizes [expr {$size + 1}]]
      incr changed
    }
  }
  if {!$changed} {
    break
  }
  incr sized_up $changed
  estimate_parasitics -placement
}
utl::info FLW 955 "$sized_up tree buffers sized up for clock-pin slew"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
