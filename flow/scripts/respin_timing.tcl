source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc

# CONSTRAINTS AND PARASITICS
# Parasitics before the constraints, whose port budgets pick their reference
# register from the clock arrivals, and again after them for the port loads.
set ::clock_tree_built 1
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
read_sdc $::env(LEVEL_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# PATHS THAT THE CHANGES TOUCH
# lk_bank is on the one-cycle stage, and SCRATCH takes the misroute log.
foreach {label pins} {
  lk_bank {u_lookup/lk_bank*/D}
  scratch {u_registers/scratch*/D}
} {
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      set paths [find_timing_paths -to [get_pins $pins] -path_delay $delay -corner $corner -group_path_count 20 -endpoint_path_count 1]
      set worst ""
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set endpoint [get_full_name [get_property $path endpoint]]
        }
      }
      puts [format "RESPIN_TIMING %s %s %s %.1f ps at %s" $label $corner $delay $worst $endpoint]
    }
  }
}
report_checks -to [get_pins {u_lookup/lk_bank*/D}] -path_delay max -corner slow -fields {fanout cap slew} -digits 1
