source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# CELLS AND AREA
set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getType]
}
puts "placed instances by type: $counts"
set slvt 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts [format "SLVT cells: %d, %.1f%% of the standard cells" $slvt [expr {100.0 * $slvt / [dict get $counts CORE]}]]
report_design_area

# SETUP AT THE SLOW CORNER
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay max -scenes slow -from [all_registers] -to [all_registers] -fields {slew cap fanout} -digits 1

# HOLD AT THE FAST CORNER
report_worst_slack -min -digits 1
report_checks -path_delay min -scenes fast -format end -group_path_count 5

# SUPPLY GRID
# The drop is an estimate at the slow corner with the flow's default activity,
# and counts the SRAMs only by their Liberty power.
check_power_grid -net VDD
check_power_grid -net VSS
set_pdnsim_net_voltage -net VDD -voltage 0.63
analyze_power_grid -net VDD -corner slow
