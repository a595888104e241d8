export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = sf_remap
export DESIGN_NICKNAME = sf_remap
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/sf_remap.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/sf_remap.sdc

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1111

# FLOORPLAN
export TARGET_UTILIZATION = 50
# the mesh stop's height, beside which remap stands
export REMAP_DIE_HEIGHT = 60
export CORE_MARGIN_UM = 0.54
# Hold repair grows the logic by about a tenth after the spares are placed.
export SPARE_AREA_PCT = 2.5
export SPARE_CLOCK_PORT = clk
-include $(WORK_HOME)/outline.mk
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/partition_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/remap_pins.tcl
export IO_PLACER_V = M5
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/remap_post_global_place.tcl
export SCAN_PIN_EDGE = west
# The first route, at a density of 0.60, left 2,146 violations on M2 and M3
# after three passes of the detailed router, so the cells are spread evenly.
export PLACE_DENSITY = 0.52

# CLOCK TREE
# Timing repair after the tree is the project's own (post_cts.tcl), because the
# constraints must be read again once the tree exists.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export LEVEL_SDC := $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Every spare flop is within 37 um of an ungated working flop, and joining
# their leaves kept clock-pin slew at TT under 40 ps before routing.
export SPARE_CLOCK_REACH = 40
# Hold inside a partition reads 4 to 6 ps worse in flat timing than alone, and
# the first route lost 3 ps of the 5 ps margin from global to detailed routing.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 20

# ROUTING
# Global routing on M2 to M6 had used 57% of M2 and 8% of M6.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
export ROUTE_LAYER_ADJUSTMENTS = M2 0.55 M3 0.45 M4 0.25 M5 0.15 M6 0.15

# ECO
# Setup and hold margins in ps for the threshold swaps on the routed
# database. The hold margin keeps the 4 to 6 ps by which flat timing reads a
# partition's hold worse than the partition alone.
export ECO_SETUP_MARGIN = 2
export ECO_HOLD_MARGIN = 8
