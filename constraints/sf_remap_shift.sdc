# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test mode is on.
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SCAN DATA
set_input_delay {*}$outside -max 4500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
set_input_delay {*}$outside -max 260 [get_ports hand_*]
set_input_delay {*}$outside -min 0 [get_ports hand_*]
set_output_delay {*}$outside -max 878 [get_ports {lk_* mr_*}]
set_output_delay {*}$outside -min 0 [get_ports {lk_* mr_*}]
set_input_delay {*}$outside -max 730 [get_ports ret_*]
set_input_delay {*}$outside -min 0 [get_ports ret_*]
set_output_delay {*}$outside -max 500 [get_ports tgt_vector*]
set_output_delay {*}$outside -min 0 [get_ports tgt_vector*]
set_input_delay {*}$outside -max 450 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max 450 [get_ports {cfg_ack cfg_hit cfg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ack cfg_hit cfg_rdata*}]
set_input_delay {*}$outside -max 450 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
