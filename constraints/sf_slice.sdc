# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# TEST CONTROLS
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Functional mode: scan shift is off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: the reset synchronisers are in use.
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # The flow leaves scan_en free so that shift paths get hold repair. It
  # changes only between shift and capture at the 10 ns test clock, so its
  # setup at speed is false.
  set_false_path -setup -from [get_ports scan_en]
  # Test mode is a constant in each sign-off mode, but left free it would time
  # the reset bypass from clk into the ring_clk registers as a synchronous
  # path one picosecond long, so the flow holds it at its functional value.
  set_case_analysis 0 [get_ports scan_mode]
  # Until the tree is built the clocks are ideal, while each partition's
  # model carries its own insertion delay in its arcs (at SS, bank 283 to
  # 371 ps, remap 181 to 215 ps). A negative latency at the partitions' clock
  # pins takes it out again, so that placement repairs only real paths. The
  # tree then delays the top's registers to match the partitions.
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency -min -283 [get_pins {u_bank0/clk u_bank1/clk u_bank2/clk u_bank3/clk}]
    set_clock_latency -max -371 [get_pins {u_bank0/clk u_bank1/clk u_bank2/clk u_bank3/clk}]
    set_clock_latency -min -181 [get_pins u_remap/clk]
    set_clock_latency -max -215 [get_pins u_remap/clk]
  } else {
    # Read again after the tree, the constraints would keep those latencies
    # in the session and time the partitions' pins as ideal clocks.
    unset_clock_latency [get_pins {u_bank0/clk u_bank1/clk u_bank2/clk u_bank3/clk u_remap/clk}]
  }
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {req_credit snp_valid snp_flit* rsp_valid rsp_flit*}]
set_load 10 [get_ports {ring_out_valid ring_out_packet* scan_out*}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set mesh [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# MESH CLOCK: REQUEST LINK
set_input_delay {*}$mesh -max 500 [get_ports {req_valid req_flit*}]
set_input_delay {*}$mesh -min 0 [get_ports {req_valid req_flit*}]
set_output_delay {*}$mesh -max 500 [get_ports req_credit]
set_output_delay {*}$mesh -min 0 [get_ports req_credit]

# MESH CLOCK: SNOOP LINK
set_output_delay {*}$mesh -max 560 [get_ports {snp_valid snp_flit*}]
set_output_delay {*}$mesh -min 0 [get_ports {snp_valid snp_flit*}]
set_input_delay {*}$mesh -max 560 [get_ports snp_credit]
set_input_delay {*}$mesh -min 0 [get_ports snp_credit]

# MESH CLOCK: RESPONSE LINK
set_output_delay {*}$mesh -max 500 [get_ports {rsp_valid rsp_flit*}]
set_output_delay {*}$mesh -min 0 [get_ports {rsp_valid rsp_flit*}]
set_input_delay {*}$mesh -max 500 [get_ports rsp_credit]
set_input_delay {*}$mesh -min 0 [get_ports rsp_credit]

# MESH CLOCK: TEST CONTROLS
set_input_delay {*}$mesh -max 200 [get_ports {scan_en scan_mode}]
set_input_delay {*}$mesh -min 0 [get_ports {scan_en scan_mode}]

# MESH CLOCK: SCAN DATA
# Chains 0 to 26 shift on clk and chain 27 on ring_clk. The ports get the test
# controls' budget here, and shift mode times them at 10 ns.
set mesh_scan_in {}
set mesh_scan_out {}
for {set chain 0} {$chain < 27} {incr chain} {
  lappend mesh_scan_in "scan_in\[$chain\]"
  lappend mesh_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$mesh -max 200 [get_ports $mesh_scan_in]
set_input_delay {*}$mesh -min 0 [get_ports $mesh_scan_in]
set_output_delay {*}$mesh -max 200 [get_ports $mesh_scan_out]
set_output_delay {*}$mesh -min 0 [get_ports $mesh_scan_out]

# MESH CLOCK: REGISTER ACCESS INTO REMAP
set remap_fields [get_pins {u_remap/cfg_write u_remap/cfg_addr* u_remap/cfg_wdata*}]
# The ring node loads the write flag, address and data a cycle before cfg_valid
# reaches remap and holds them until its next access, and remap uses them only
# while cfg_valid is high, so they get two cycles, as in remap's own
# constraints. An assertion in sf_regs checks the hold in every simulation.
# Remap's timing model has no check on the data bits that it does not store,
# so the paths are named through the pins rather than to them.
set_multicycle_path -setup 2 -through $remap_fields
# Hold stays on the launching edge, because the fields change right after it.
set_multicycle_path -hold 1 -through $remap_fields

# RING CLOCK: REGISTER RING
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_packet*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_packet*}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_packet*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_packet*}]

# RING CLOCK: SCAN DATA
set_input_delay {*}$ring -max 200 [get_ports {scan_in[27]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[27]}]
set_output_delay {*}$ring -max 200 [get_ports {scan_out[27]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[27]}]

# RESETS
# The mesh reset is asserted without a clock and captured by its synchroniser,
# so its path is bounded to one clk period instead of timed to a clock edge.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# The ring reset is captured the same way on ring_clk, so it gets one ring_clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# Both resets change with no relation to either clock, so no hold check applies.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CROSSINGS BETWEEN CLK AND RING_CLK
set ring_to_mesh_sync [get_pins {u_ring_node.u_request_sync.stage1_q*/D}]
set mesh_to_ring_sync [get_pins {u_ring_node.u_ack_sync.stage1_q*/D}]
set ring_held [get_cells {u_ring_node.access_command_q* u_ring_node.access_address_q* u_ring_node.access_data_q*}]
set mesh_held [get_cells {u_ring_node.read_data_q* u_ring_node.answer_error_q*}]
# The ring request enters a two-flop synchroniser, and its first stage is kept within one clk period so that it settles before the second stage samples it.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_mesh_sync
# The request has no phase relation to clk, so the first stage has no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_mesh_sync
# The acknowledge enters its synchroniser on ring_clk, bounded like the request.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to $mesh_to_ring_sync
# The acknowledge has no phase relation to ring_clk, so no hold check applies.
set_false_path -hold -from [get_clocks clk] -to $mesh_to_ring_sync
# The access command, address and write data stay steady from before the request is raised until the mesh side takes them, so they need only be bounded to one clk period.
set_max_delay 1111 -ignore_clock_latency -from $ring_held -to [get_clocks clk]
# The held access has no phase relation to clk, so no hold check applies.
set_false_path -hold -from $ring_held -to [get_clocks clk]
# The read data and error flag stay steady from before the acknowledge is raised until the ring side takes them, so they are bounded like the access.
set_max_delay 1111 -ignore_clock_latency -from $mesh_held -to [get_clocks ring_clk]
# The held answer has no phase relation to ring_clk, so no hold check applies.
set_false_path -hold -from $mesh_held -to [get_clocks ring_clk]
