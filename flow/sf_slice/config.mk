export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
export VIEWS_DIR = $(PROJECT_DIR)/build/views

export DESIGN_NAME = sf_slice
export DESIGN_NICKNAME = sf_slice
export PLATFORM = asap7

# PARTITIONS
# The banks and remap are hardened apart and come in as abstracts and timing
# models. Their RTL stays out of synthesis, because it names the SRAM, which
# exists only inside the banks.
PARTITIONS = sf_bank sf_remap
PARTITION_RTL = $(foreach partition,$(PARTITIONS),$(PROJECT_DIR)/rtl/$(partition).sv $(wildcard $(PROJECT_DIR)/rtl/$(partition)_*.sv)) $(PROJECT_DIR)/rtl/sf_sram.sv
# Revision B's tile reads revision B's remap views from their own folder.
export SF_BANK_VIEWS = $(VIEWS_DIR)/sf_bank
export SF_REMAP_VIEWS ?= $(VIEWS_DIR)/sf_remap
PARTITION_VIEWS = $(SF_BANK_VIEWS)/sf_bank $(SF_REMAP_VIEWS)/sf_remap
export ADDITIONAL_LEFS = $(addsuffix .lef,$(PARTITION_VIEWS))
export ADDITIONAL_LIBS = $(addsuffix _slow.lib,$(PARTITION_VIEWS))

# SOURCES
export VERILOG_FILES ?= $(filter-out $(PARTITION_RTL),$(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)))
export SDC_FILE = $(PROJECT_DIR)/constraints/sf_slice.sdc
# ORFS unsets SDC_FILE after synthesis, and the scan swap reads it again.
export TOP_SDC = $(SDC_FILE)

# CORNERS
# The SRAM's Liberty is read only so that the constraints' SRAM derate names a
# cell, as it does in sign-off. No SRAM is placed at this level.
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(addsuffix _fast.lib,$(PARTITION_VIEWS)) $(SRAM_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(addsuffix _typical.lib,$(PARTITION_VIEWS)) $(SRAM_LIB)

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = $(PARTITIONS)
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1111

# FLOORPLAN
export MESH_STOP_WIDTH = 260
export MESH_STOP_HEIGHT = 60
export MESH_STOP_CLEARANCE = 1
export GAP_MOUTH_DEPTH = 60
export DEEP_GAP_MAX_DENSITY = 5
export CHANNEL_WIDTH = 12
export BANK_GAP = 4
export RING_GAP = 6
export WEST_STRIP = 2.016
export CORE_BOTTOM_MARGIN = 0.54
-include $(WORK_HOME)/outline.mk
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export TOP_STRAP_WIDTH = 0.544
export TOP_STRAP_PITCH = 10.8
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# Routability-driven placement inflates the cells at the notch corner until
# the placer diverges, so congestion is judged by a global route instead.
export GPL_ROUTABILITY_DRIVEN = 0
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_place.tcl
# The tree, its repair and the ECO stage's buffers add a fifth to the logic
# area after the clusters are sized (2,719 to 3,273 um2 on the tile of the
# views and clock-pin run), and the sizing counts each cluster's tie cell,
# which the spare rule does not. Sized for 2.5%, the clusters ended at 2.00%,
# so they are sized for 2.8%.
export SPARE_AREA_PCT = 2.8
# Spare clusters cover the rows from the gaps' mouths up, where the logic is.
export SPARE_MIN_Y = 220
# Port buffers of the south edge's ports stand this far below the channel.
export DEEP_PORT_BUFFER_DEPTH = 6
export DEEP_PORT_BUFFER = BUFx8_ASAP7_75t_R
# Buffer for an input that the port buffering leaves driving several pins
# (top_place.tcl).
export INPUT_PORT_BUFFER = BUFx4f_ASAP7_75t_R
# Nets with more pins than this (resets, enables) do not pull a cell across a
# bank (top_columns.tcl).
export COLUMN_NET_LIMIT = 40
export SPARE_CLOCK_PORT = clk

# CLOCK TREE
# The partitions' timing models give their clock tree paths, and the tree
# builder balances the top's registers against them. Before the tree each
# clock gate gets a copy for every bank column that its registers reach, and
# after it the chains are stitched again by clock arrival and nets that reach
# into two gaps are buffered in the channel (top_pre_cts.tcl,
# top_post_cts.tcl, top_scan_order.tcl, top_bridges.tcl).
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_post_cts.tcl
export LEVEL_SDC := $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 20
# Spare flops in the gaps stand far from any working register, so they are
# taken off the tree and hung on it afterwards, and their leaf nets are
# buffered beyond this length.
export SPARE_FLOPS_OFF_TREE = 1
export SPARE_CLOCK_REACH = 60
# Driver of each net's branch into a gap other than its driver's
# (top_bridges.tcl).
export BRIDGE_BUFFER = BUFx4f_ASAP7_75t_R
# Leaf buffer for registers that the tree left on a net of its trunk
# (top_post_cts.tcl).
export TRUNK_LEAF_BUFFER = BUFx4_ASAP7_75t_L
# Driver of each clock's tree, beside its pin (top_post_cts.tcl).
export CLOCK_PORT_BUFFER = BUFx16f_ASAP7_75t_L
# Clock-pin slew in ps at SS on the placement estimate, above which a tree
# buffer is sized up (top_cts_repair.tcl).
export CLOCK_PIN_SLEW = 45
export SKIP_REPORT_METRICS = 1

# ROUTING
# The channel under the mesh stop and the banks' M6 lanes are the tile's only
# east-west routes, and the gaps and M7 its only north-south routes below it,
# so every layer keeps most of its capacity. M2 is cut harder, because the cells' pins are
# reached there. With the platform's cut of a quarter on every layer, the
# gaps ran out of vertical tracks.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
export ROUTE_LAYER_ADJUSTMENTS = M2 0.35 M3 0.15 M4 0.1 M5 0.1 M6 0.1 M7 0.1
# The stage reports the wire budget of each channel cut and keeps going with
# any overflow left after 10 extra iterations (top_global_route.tcl), so
# that its repair and the detailed router show where the channel is short.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -allow_congestion -verbose
# The detailed route had 7 markers left after 36 passes and kept them through
# pass 51, whose stubborn-tile passes took up to 10 minutes each, so the base
# route stops at 40 passes and the ECO route starts from its markers.
export DETAILED_ROUTE_END_ITERATION = 40

# LAYOUT
# The partitions' own layouts are merged into the tile's.
export ADDITIONAL_GDS = $(foreach partition,$(PARTITIONS),$(PROJECT_DIR)/build/flow/$(partition)/results/asap7/$(partition)/eco/6_final.gds)

# ECO
# Margins for the buffer repair and the threshold swaps on the routed
# database, in percent of the limit for slew and capacitance and in ps for
# slack.
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
# Revision B's route moves up to a dozen neighbouring nets of its changed
# nets, and one of them, moved from M6 and M7 down to M2 and M3, cost 19 ps
# on a path with 5.7 ps of setup slack in the base, so the tile keeps 25 ps.
export ECO_SETUP_MARGIN = 25
export ECO_HOLD_MARGIN = 5
# The tile's global route keeps some overflow, where an incremental route does
# not end, so the ECO route first routes the tile globally again, with the
# tile's own layer settings.
export ECO_FULL_GLOBAL_ROUTE = $(FLOW_SCRIPTS)/top_route_layers.tcl
# The route leaves shorts and spacing markers at remap's east edge and at
# u_bank2's north-east corner, where the channel between remap and the notch
# and the gap mouths are full, and blocking V6 or M7 along the partitions'
# edges left more of them. The stage goes on with up to this many, so that
# the repaired layout is judged, and sign-off reports each one.
export ECO_ROUTE_VIOLATIONS = 10
# The ECO route starts from a new global route of the whole tile and was still
# clearing violations after the partitions' 20 passes (25, 24, 19), where the
# base route needed 64 to reach none.
export ECO_ROUTE_PASSES = 40
# Before the repair each clock gate takes its test enable from its nearest
# register's scan enable net, and the parasitics are estimated and read again
# after the locks (top_eco_pre_repair.tcl).
export ECO_PRE_REPAIR_TCL = $(FLOW_SCRIPTS)/top_eco_pre_repair.tcl
# Flat timing of the slice takes as the inputs' reference the register nearest
# the mean of every register, the partitions' included, whose early clock
# arrival is earlier than that of the tile's own reference. On the same layout
# it read hold 38.6 ps lower at SS on scan_in[24], 19.9 ps lower at FF on
# scan_in[16] into remap and 7.6 ps lower at FF on req_flit[37] than the
# tile's own timing. The inputs' margin grows by those differences, rounded
# up: 40 ps for the scan inputs, which carry data in shift alone, and 8 ps for
# the link inputs, whose hold at SS exceeds 40 ps already.
MESH_SCAN_INPUTS := $(foreach chain,$(shell seq 0 26),scan_in[$(chain)])
export ECO_INPUT_HOLD_MARGINS = clk {$(MESH_SCAN_INPUTS)} 40 clk {req_valid req_flit* snp_credit rsp_credit} 8
