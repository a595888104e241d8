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

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# REQUEST HAND-OFF
set_input_delay {*}$outside -max 260 [get_ports hand_*]
set_input_delay {*}$outside -min 0 [get_ports hand_*]

# LOOKUP REGISTER AND REMAP RESPONSE
set_output_delay {*}$outside -max 878 [get_ports {lk_* mr_*}]
set_output_delay {*}$outside -min 0 [get_ports {lk_* mr_*}]

# RETURN BUS AND SNOOP TARGETS
set_input_delay {*}$outside -max 730 [get_ports ret_*]
set_input_delay {*}$outside -min 0 [get_ports ret_*]
set_output_delay {*}$outside -max 500 [get_ports tgt_vector*]
set_output_delay {*}$outside -min 0 [get_ports tgt_vector*]

# REGISTER ACCESS
set_input_delay {*}$outside -max 450 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max 450 [get_ports {cfg_ack cfg_hit cfg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ack cfg_hit cfg_rdata*}]
# The ring node loads the write flag, address and data on the edge that
# raises its own valid, a cycle before cfg_valid, and holds them until its
# next access. Every remap register uses them only while cfg_valid is high,
# so they have two cycles. Hold stays on the launching edge. An assertion in
# the top's sf_regs checks the hold in every simulation.
set_multicycle_path -setup 2 -from [get_ports {cfg_write cfg_addr* cfg_wdata*}]
set_multicycle_path -hold 1 -from [get_ports {cfg_write cfg_addr* cfg_wdata*}]

# RESET, TEST CONTROLS AND SCAN DATA
# Scan ports get the controls' budget here, and shift mode times them at 10 ns.
set_input_delay {*}$outside -max 450 [get_ports {rst_n scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
