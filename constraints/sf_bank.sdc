# CLOCK
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Functional mode: scan shift is off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: test mode is off.
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # The flow leaves scan_en free so that shift paths get hold repair. It
  # changes only between shift and capture at the 10 ns test clock, so its
  # setup at speed is false.
  set_false_path -setup -from [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# LOOKUP BUS
set_input_delay {*}$outside -max 730 [get_ports lk_*]
set_input_delay {*}$outside -min 0 [get_ports lk_*]

# RESULT BUS
set_output_delay {*}$outside -max 828 [get_ports {rs_* init_done}]
set_output_delay {*}$outside -min 0 [get_ports {rs_* init_done}]

# RESET, TEST CONTROLS AND SCAN DATA
# Scan ports get the controls' budget here, and shift mode times them at 10 ns.
set_input_delay {*}$outside -max 450 [get_ports {rst_n scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
