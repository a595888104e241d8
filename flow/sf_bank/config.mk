export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = sf_bank
export DESIGN_NICKNAME = sf_bank
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/sf_bank.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/sf_bank.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# CORNERS
# Repair sees both corners, each with the SRAM's only (typical) view.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The first threshold named gives the flops and clock buffers. The kit's adder
# map and ABC's quick pass inside synth both give slow logic at this clock.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1111

# FLOORPLAN
# The die must stay 78 x 284 um, since the top is routed to its pins. The
# spares are sized for the logic after hold repair, which grows it by about a
# tenth after placement, so the target is raised a little to keep the height.
export TARGET_UTILIZATION = 53.1
export BANK_STRIP_WIDTH = 40
export BANK_EDGE_WIDTH = 2.28
export CORE_MARGIN_UM = 0.54
export SPARE_AREA_PCT = 2.6
export SPARE_CLOCK_PORT = clk
# die and core from the synthesised area
-include $(WORK_HOME)/outline.mk
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/bank_macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(FLOW_SCRIPTS)/partition_pdn.tcl
# The gaps between the M6 straps from y = 196 to 283 um, the upper third
# of the bank, are the top's east-west lanes over it
# (partition_lanes.tcl).
export PARTITION_LANES = 196 283
export POST_PDN_TCL = $(FLOW_SCRIPTS)/partition_lane_blockages.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/bank_pins.tcl
export IO_PLACER_V = M5
# ports are buffered after the scan chains are stitched
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export PLACE_DENSITY = 0.65
# Slew at FF was 0.3206 ns on four pins of u_update against 0.32 ns, after a
# repair that saw under 0.32 ns at global route.
export SLEW_MARGIN = 10

# CLOCK TREE
# Timing repair after the tree is the project's own (post_cts.tcl), because the
# constraints must be read again once the tree exists.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/bank_post_cts.tcl
export LEVEL_SDC := $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Leaves of up to 60 um had at most 44 ps of clock-pin slew at TT, against 60.
export CTS_LEAF_REACH = 45
# The first route lost up to 8 ps of hold from global to detailed routing, and
# hold inside a partition reads 4 to 6 ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 20

# ECO
# Margins for the buffer repair and the threshold swaps on the routed
# database, in percent of the limit for slew and capacitance and in ps for
# slack. The hold margin keeps the 4 to 6 ps by which flat timing reads a
# partition's hold worse than the partition alone.
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
export ECO_SETUP_MARGIN = 2
export ECO_HOLD_MARGIN = 8
