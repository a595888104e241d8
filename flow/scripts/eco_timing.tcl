source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# CONSTRAINTS AND PARASITICS
# The routed layout's extracted parasitics are read for each corner, since a
# single read leaves the fast corner's hold a few ps off. They are read before
# the level's constraints, whose port budgets take the register nearest the
# mean clock arrival as reference, and again after them for the port loads.
set ::clock_tree_built 1
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_PARASITICS)
}
read_sdc $::env(LEVEL_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_PARASITICS)
}
report_worst_slack -max
report_worst_slack -min

# SETUP BY THRESHOLD SWAP
# A cell on a path within ECO_SETUP_MARGIN of failing setup is swapped for its
# twin of the next faster threshold (RVT, LVT, SLVT). Clock tree cells are
# left alone, and the hold swaps below run afterwards.
set faster {R L L SL}
set setup_swaps 0
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)]
  if {![llength $paths]} {
    break
  }
  set changed 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set cell [get_property $inst ref_name]
      if {[string match *clk* [get_full_name $inst]]} {
        continue
      }
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $cell -> stem vt]} {
        continue
      }
      set twin $stem[dict get $faster $vt]
      if {[llength [get_lib_cells */$twin]]} {
        replace_cell $inst $twin
        incr setup_swaps
        incr changed
      }
    }
  }
  if {!$changed} {
    break
  }
}
utl::info FLW 945 "$setup_swaps cells swapped to a faster threshold"

# HOLD BY THRESHOLD SWAP
# A cell on a short path is swapped for its twin of the next slower
# threshold (SLVT, LVT, RVT), the launching flop included, since many short
# paths run straight from one scan flop to the next. The twins share their
# footprint and pins, so the routing stays as it is and only the layout is
# written again. Cells of the clock tree are left alone.
set slower {SL L L R}
set swaps 0
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)]
  if {![llength $paths]} {
    break
  }
  set changed 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set cell [get_property $inst ref_name]
      if {[string match *clk* [get_full_name $inst]]} {
        continue
      }
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $cell -> stem vt]} {
        continue
      }
      set twin $stem[dict get $slower $vt]
      if {[llength [get_lib_cells */$twin]]} {
        replace_cell $inst $twin
        incr swaps
        incr changed
      }
    }
  }
  if {!$changed} {
    break
  }
}
utl::info FLW 941 "$swaps cells swapped to a slower threshold"

# SPARE FLOP LEAVES
# A spare flop on a leaf of its own can launch a shift path before the next
# flop's leaf arrives, with nothing between them to swap. Where such a leaf
# buffer drives spare flops only (and the tree builder's dummy load), it is
# swapped to a slower threshold, which delays that leaf alone.
set leaf_swaps 0
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)] {
  set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
  if {![string match spare_*_flop $start]} {
    continue
  }
  set clock_net [get_nets -of_objects [get_pins $start/CLK]]
  set driver [get_pins -of_objects $clock_net -filter "direction==output"]
  set spares_only 1
  foreach load [get_pins -of_objects $clock_net -filter "direction==input"] {
    set load_name [get_full_name [get_cells -of_objects $load]]
    if {![string match spare_*_flop $load_name] && ![string match clkload* $load_name]} {
      set spares_only 0
    }
  }
  if {!$spares_only || [llength $driver] != 1} {
    continue
  }
  set buffer [get_cells -of_objects $driver]
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} [get_property $buffer ref_name] -> stem vt]} {
    replace_cell $buffer $stem[dict get $slower $vt]
    incr leaf_swaps
  }
}
utl::info FLW 946 "$leaf_swaps spare flop leaf buffers swapped to a slower threshold"
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
