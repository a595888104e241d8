FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW_SCRIPT_DIR := $(CURDIR)/flow/scripts

# RTL of a level, as its design file lists it (the top's is design.json)
flow_sources = $(or $(VERILOG_FILES),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(firstword $(wildcard designs/$(1).json) design.json)))

# CONTENT STAMPS
# A stage depends on a stamp of its inputs' content, which is rewritten only
# when that content changes. A fresh checkout therefore reruns nothing that the
# build folder already holds, and an edit reruns only the stages it touches.
# The settings of a stage are its section of the level's config.mk, blank
# lines left out.
STAMPS := $(CURDIR)/build/stamps
config_section = awk -v heading='\# $(2)' '$$$$0 == heading {keep = 1; next} /^\# [A-Z ]+$$$$/ {keep = 0} keep && NF' flow/$(1)/config.mk

# $(1) stamp, $(2) files, $(3) command whose output is hashed as well
define content_stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@{ cat $(2) /dev/null; $(or $(3),true); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# ECO ROUTE
# $(1) ORFS command, $(2) log name suffix, $(3) log folder. The changed nets
# are routed on the patched layout, which is then checked for nets without
# wires and filled. A route that stops on pins without an access point
# (DRT-1231) is started again, at most three times, with those pins' nets
# unrouted (eco_unroute.tcl).
eco_route = for attempt in 1 2 3 4; do \
    if $(1) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route$(2); then break; fi; \
    grep -o 'DRT-1231\] Pin [^ ]* does not have access point' $(3)/6_0_eco_route$(2).log | awk '{print $$3}' > $(3)/6_0_eco_unroute$(2).txt; \
    if [ $$attempt = 4 ] || [ ! -s $(3)/6_0_eco_unroute$(2).txt ]; then exit 1; fi; \
    $(1) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/eco_unroute.tcl RUN_LOG_NAME_STEM=6_0_eco_unroute$(2)_$$attempt ECO_UNROUTE_PINS=$(3)/6_0_eco_unroute$(2).txt || exit 1; \
  done && \
  $(1) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/eco_finish.tcl RUN_LOG_NAME_STEM=6_0_eco_finish$(2)

# LEVEL RULES
# $(1) short name, $(2) design. Each stage restarts ORFS from the stage before
# it, so an edited hook reruns only its own stage and those after it.
define flow_level
$(1)_WORK := $(CURDIR)/build/flow/$(2)
$(1)_RESULTS := $(CURDIR)/build/flow/$(2)/results/asap7/$(2)/base
$(1)_LOGS := $(CURDIR)/build/flow/$(2)/logs/asap7/$(2)/base
$(1)_CORES ?= 4
$(1)_ECO_RESULTS := $(CURDIR)/build/flow/$(2)/results/asap7/$(2)/eco
$(1)_ECO_LOGS := $(CURDIR)/build/flow/$(2)/logs/asap7/$(2)/eco
$(1)_ORFS = $$(MAKE) -j1 --no-print-directory -C $$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk WORK_HOME=$(CURDIR)/build/flow/$(2) FLOW_VARIANT=base NUM_CORES=$$($(1)_CORES) DONT_USE_CELLS='$$(FLOW_DONT_USE)'

.PHONY: $(1)-synth $(1)-floorplan $(1)-gp $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-gds $(1)-eco
.PHONY: $(1)-flow-checks $(1)-check-floorplan $(1)-report $(1)-image $(1)-early

$(1)-synth: $$($(1)_RESULTS)/1_synth.odb
$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb
$(1)-gp: $$($(1)_RESULTS)/3_3_place_gp.odb
$(1)-place: $$($(1)_RESULTS)/3_place.odb
$(1)-cts: $$($(1)_RESULTS)/4_cts.odb
$(1)-grt: $$($(1)_RESULTS)/5_1_grt.odb
$(1)-route: $$($(1)_RESULTS)/5_route.odb
$(1)-final: $$($(1)_RESULTS)/6_final.odb
$(1)-gds: $$($(1)_RESULTS)/6_final.gds
$(1)-eco: $$($(1)_ECO_RESULTS)/6_final.gds

$$(eval $$(call content_stamp,$(1)_synth,constraints/$(2).sdc $$(call flow_sources,$(2)),$$(call config_section,$(2),SOURCES); $$(call config_section,$(2),SYNTHESIS)))
$$(eval $$(call content_stamp,$(1)_outline,$(FLOW_SCRIPT_DIR)/$(1)_outline.tcl,$$(call config_section,$(2),FLOORPLAN)))
$$(eval $$(call content_stamp,$(1)_floorplan,$$($(1)_FLOORPLAN_HOOKS),$$(call config_section,$(2),FLOORPLAN)))
$$(eval $$(call content_stamp,$(1)_place,$$($(1)_PLACE_HOOKS),$$(call config_section,$(2),CORNERS); $$(call config_section,$(2),PLACEMENT)))
$$(eval $$(call content_stamp,$(1)_cts,$$($(1)_CTS_HOOKS),$$(call config_section,$(2),CLOCK TREE)))
$$(eval $$(call content_stamp,$(1)_route,$$($(1)_ROUTE_HOOKS),$$(call config_section,$(2),ROUTING)))
$$(eval $$(call content_stamp,$(1)_layout,,$$(call config_section,$(2),LAYOUT)))

$$($(1)_RESULTS)/1_synth.odb: $(STAMPS)/$(1)_synth.sha
	$$($(1)_ORFS) clean_synth
	$$($(1)_ORFS) synth

$$($(1)_WORK)/outline.mk: $$($(1)_RESULTS)/1_synth.odb $(STAMPS)/$(1)_outline.sha
	$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/$(1)_outline.tcl RUN_LOG_NAME_STEM=2_0_outline

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_WORK)/outline.mk $(STAMPS)/$(1)_floorplan.sha
	$$($(1)_ORFS) do-floorplan

$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/2_floorplan.odb $(STAMPS)/$(1)_place.sha
	$$($(1)_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_3_place_gp.odb
	$$($(1)_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# A level may repair after the tree in a session of its own ($(1)_CTS_REPAIR_SCRIPT).
$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb $(STAMPS)/$(1)_cts.sha
	$$($(1)_ORFS) do-cts
	$$(if $$($(1)_CTS_REPAIR_SCRIPT),$$($(1)_ORFS) run RUN_SCRIPT=$$($(1)_CTS_REPAIR_SCRIPT) RUN_LOG_NAME_STEM=4_2_cts_repair)

# A level may route globally with a script of its own ($(1)_GRT_SCRIPT).
$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb $(STAMPS)/$(1)_route.sha
	$$(if $$($(1)_GRT_SCRIPT),$$($(1)_ORFS) run RUN_SCRIPT=$$($(1)_GRT_SCRIPT) RUN_LOG_NAME_STEM=5_1_grt,$$($(1)_ORFS) do-5_1_grt)

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb
	$$($(1)_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/5_route.odb
	$$($(1)_ORFS) do-finish

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.odb $(STAMPS)/$(1)_layout.sha
	$$($(1)_ORFS) do-gds

# ECO
# The last timing misses are repaired on the routed database, with its
# extracted parasitics, as a flow variant of its own. Its final database,
# netlist, parasitics and GDS are the level's hand-off.
# A level with $(1)_ECO_REPAIR set first inserts and sizes buffers for slew,
# capacitance, fanout, setup and hold (eco_repair.tcl), routes the changed nets
# on the patched layout (eco_route.tcl), then checks that every net has a wire
# and fills the rows (eco_finish.tcl). A level with $(1)_ECO_SECOND_PASS set
# repeats the repair on the parasitics extracted after the first, because
# the repair estimates the nets that it creates, and on the tile some of them
# were routed much longer than estimated. The threshold swaps then read the
# parasitics extracted after the last repair.
$(1)_ECO_REPAIR_SCRIPTS := $(addprefix $(FLOW_SCRIPT_DIR)/,eco_repair.tcl eco_route.tcl eco_unroute.tcl eco_finish.tcl)
$$(eval $$(call content_stamp,$(1)_eco,$(FLOW_SCRIPT_DIR)/eco_timing.tcl $$(if $$($(1)_ECO_REPAIR),$$($(1)_ECO_REPAIR_SCRIPTS)) $$($(1)_ECO_HOOKS),$$(call config_section,$(2),ECO)))
$(1)_ECO_ORFS = $$(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$$($(1)_ORFS))

$$($(1)_ECO_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.gds $(STAMPS)/$(1)_eco.sha
	mkdir -p $$($(1)_ECO_RESULTS)
	cp $$($(1)_RESULTS)/6_1_fill.odb $$($(1)_RESULTS)/6_1_fill.sdc $$($(1)_ECO_RESULTS)/
	$$(if $$($(1)_ECO_REPAIR),$$($(1)_ECO_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_repair ECO_PARASITICS=$$($(1)_RESULTS)/6_final.spef)
	$$(if $$($(1)_ECO_REPAIR),$$(call eco_route,$$($(1)_ECO_ORFS),,$$($(1)_ECO_LOGS)))
	$$(if $$($(1)_ECO_REPAIR),$$($(1)_ECO_ORFS) do-6_report)
	$$(if $$($(1)_ECO_SECOND_PASS),$$($(1)_ECO_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_repair_second ECO_PARASITICS=$$($(1)_ECO_RESULTS)/6_final.spef)
	$$(if $$($(1)_ECO_SECOND_PASS),$$(call eco_route,$$($(1)_ECO_ORFS),_second,$$($(1)_ECO_LOGS)))
	$$(if $$($(1)_ECO_SECOND_PASS),$$($(1)_ECO_ORFS) do-6_report)
	$$($(1)_ECO_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_PARASITICS=$$(if $$($(1)_ECO_REPAIR),$$($(1)_ECO_RESULTS),$$($(1)_RESULTS))/6_final.spef
	$$($(1)_ECO_ORFS) do-6_report do-gds

# The ECO stage's wire check must fail on the routed layout with the wire of
# one repaired net removed.
$(1)_ECO_FAILS := $(CURDIR)/build/flow/$(2)/results/asap7/$(2)/eco_fails
.PHONY: $(1)-eco-check-fails
$(1)-eco-check-fails: $$($(1)_ECO_RESULTS)/6_final.gds
	mkdir -p $$($(1)_ECO_FAILS)
	cp $$($(1)_ECO_RESULTS)/6_1_fill.sdc $$($(1)_ECO_FAILS)/
	INPUT_ODB=$$($(1)_ECO_RESULTS)/6_0_eco_routed.odb OUTPUT_ODB=$$($(1)_ECO_FAILS)/6_0_eco_routed.odb NETS=$$($(1)_ECO_RESULTS)/6_0_eco_nets.txt \
	  openroad -no_init -no_splash -exit tests/cases/eco_drop_wire.tcl
	if $$(subst FLOW_VARIANT=base,FLOW_VARIANT=eco_fails,$$($(1)_ORFS)) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/eco_finish.tcl RUN_LOG_NAME_STEM=6_0_eco_finish; then \
	  echo "the ECO wire check passed a net without its wire"; exit 1; \
	fi
	grep -E "FLW-0975" $(CURDIR)/build/flow/$(2)/logs/asap7/$(2)/eco_fails/6_0_eco_finish.log

# The ECO route must stop when the router leaves more violations than the
# level accepts. The tile's last patched layout leaves 4, so 3 are accepted.
.PHONY: $(1)-eco-route-fails
$(1)-eco-route-fails: $$($(1)_ECO_RESULTS)/6_final.gds
	mkdir -p $$($(1)_ECO_FAILS)
	cp $$($(1)_ECO_RESULTS)/6_0_eco_patch.odb $$($(1)_ECO_RESULTS)/6_1_fill.sdc $$($(1)_ECO_RESULTS)/6_0_eco_nets.txt $$($(1)_ECO_FAILS)/
	if $$(subst FLOW_VARIANT=base,FLOW_VARIANT=eco_fails,$$($(1)_ORFS)) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route ECO_ROUTE_VIOLATIONS=3; then \
	  echo "the ECO route passed more violations than it accepts"; exit 1; \
	fi
	grep -E "ERROR FLW-0973" $(CURDIR)/build/flow/$(2)/logs/asap7/$(2)/eco_fails/6_0_eco_route.log

# The restart of the ECO route must stop on a pin list that names no pin of
# the layout, and on a line that is no pin at all.
.PHONY: $(1)-eco-unroute-fails
$(1)-eco-unroute-fails: $$($(1)_ECO_RESULTS)/6_final.gds
	mkdir -p $$($(1)_ECO_FAILS)
	cp $$($(1)_ECO_RESULTS)/6_0_eco_patch.odb $$($(1)_ECO_RESULTS)/6_1_fill.sdc $$($(1)_ECO_FAILS)/
	for case in no_such_cell/A no_pin_here; do \
	  echo $$$$case > $$($(1)_ECO_FAILS)/unroute_pins.txt; \
	  if $$(subst FLOW_VARIANT=base,FLOW_VARIANT=eco_fails,$$($(1)_ORFS)) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/eco_unroute.tcl RUN_LOG_NAME_STEM=6_0_eco_unroute ECO_UNROUTE_PINS=$$($(1)_ECO_FAILS)/unroute_pins.txt; then \
	    echo "the ECO route's restart passed the pin $$$$case"; exit 1; \
	  fi; \
	  grep -E "FLW-099[12]" $(CURDIR)/build/flow/$(2)/logs/asap7/$(2)/eco_fails/6_0_eco_unroute.log || exit 1; \
	done

$(1)-flow-checks: $$($(1)_RESULTS)/3_3_place_gp.odb
	$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/flow_checks.tcl RUN_LOG_NAME_STEM=flow_checks CHECK_ODB=3_3_place_gp.odb

$(1)-check-floorplan: $$($(1)_RESULTS)/3_3_place_gp.odb
	$$($(1)_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$$(or $$(CHECK_ODB),3_3_place_gp.odb)

$(1)-report: $$($(1)_RESULTS)/3_place.odb
	$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/report_placed.tcl RUN_LOG_NAME_STEM=report_placed

$(1)-image: $$($(1)_RESULTS)/3_place.odb
	$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/layout_image.tcl RUN_LOG_NAME_STEM=layout_image IMAGE_BOXES=$$($(1)_WORK)/placed_boxes.txt
	$$$${PYTHON_EXE:-python3} $(FLOW_SCRIPT_DIR)/layout_image.py $$($(1)_WORK)/placed_boxes.txt $$($(1)_WORK)/$(2)_placed.png

$(1)-early: $$($(1)_RESULTS)/$$(or $$(EARLY_ODB),3_3_place_gp.odb)
	signoff run signoff/$(2).toml -j 4 --early $$< --out $(CURDIR)/build/signoff/$(2).early
endef

# HOOKS BY STAGE
bank_FLOORPLAN_HOOKS := $(addprefix $(FLOW_SCRIPT_DIR)/,scan_swap.tcl bank_macros.tcl partition_pdn.tcl partition_lanes.tcl partition_lane_blockages.tcl)
bank_PLACE_HOOKS := $(addprefix $(FLOW_SCRIPT_DIR)/,bank_pins.tcl post_global_place.tcl spare_cells.tcl scan_chains.tcl)
bank_CTS_HOOKS := $(addprefix $(FLOW_SCRIPT_DIR)/,pre_cts.tcl post_cts.tcl bank_post_cts.tcl)
bank_CORES ?= 8
bank_ECO_REPAIR := 1

$(eval $(call flow_level,bank,sf_bank))

remap_FLOORPLAN_HOOKS := $(addprefix $(FLOW_SCRIPT_DIR)/,scan_swap.tcl partition_pdn.tcl)
remap_PLACE_HOOKS := $(addprefix $(FLOW_SCRIPT_DIR)/,remap_pins.tcl remap_post_global_place.tcl post_global_place.tcl spare_cells.tcl scan_chains.tcl)
remap_CTS_HOOKS := $(addprefix $(FLOW_SCRIPT_DIR)/,pre_cts.tcl post_cts.tcl)
remap_ROUTE_HOOKS := $(FLOW_SCRIPT_DIR)/route_layers.tcl
remap_CORES ?= 6

$(eval $(call flow_level,remap,sf_remap))
remap-image: export LAYOUT_IMAGE_SIZE := 800 800
ci-flow: remap-flow-checks remap-check-floorplan remap-early

# PARTITION VIEWS
# The top is built on each partition's abstract and timing models, written from
# its routed database with its extracted parasitics, or from the furthest
# stage it has reached until then. Each corner's model is written in a session
# of its own, because a session with several corners gives every model the
# slow clock-to-output.
VIEW_CORNERS := slow typical fast

define partition_views
$(1)_VIEWS := $(CURDIR)/build/views/$(1)
$(1)_VIEW_SOURCE := $$(firstword $$(wildcard $(CURDIR)/build/flow/$(1)/results/asap7/$(1)/eco/6_final.odb $(addprefix $(CURDIR)/build/flow/$(1)/results/asap7/$(1)/base/,6_final.odb 3_place.odb 3_3_place_gp.odb 2_floorplan.odb)))
$(1)_VIEW_FILES := $$($(1)_VIEWS)/$(1).lef $$(foreach corner,$$(VIEW_CORNERS),$$($(1)_VIEWS)/$(1)_$$(corner).lib)

$$(eval $$(call content_stamp,$(1)_views,constraints/$(1).sdc $(FLOW_SCRIPT_DIR)/partition_views.tcl $(FLOW_SCRIPT_DIR)/partition_lanes.tcl,grep PARTITION_LANES flow/$(1)/config.mk || true))

$$($(1)_VIEWS)/$(1)_%.lib: $$($(1)_VIEW_SOURCE) $(STAMPS)/$(1)_views.sha
	test -n "$$($(1)_VIEW_SOURCE)" || { echo "$(1) has no placed or floorplan database"; exit 1; }
	rm -f $$@
	$$(MAKE) --no-print-directory -C $$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$$($(1)_VIEWS)/orfs FLOW_VARIANT=base NUM_CORES=4 CORNERS=$$* run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/partition_views.tcl RUN_LOG_NAME_STEM=views_$$* VIEW_ODB=$$($(1)_VIEW_SOURCE) VIEW_LIB=$$@ $$(if $$(filter slow,$$*),VIEW_LEF=$$($(1)_VIEWS)/$(1).lef)
	test -s $$@

$$($(1)_VIEWS)/$(1).lef: $$($(1)_VIEWS)/$(1)_slow.lib
	test -s $$@
endef

$(eval $(call partition_views,sf_bank))
$(eval $(call partition_views,sf_remap))

# TOP LEVEL
top_VIEW_FILES := $(sf_bank_VIEW_FILES) $(sf_remap_VIEW_FILES)
top_FLOORPLAN_HOOKS := $(addprefix $(FLOW_SCRIPT_DIR)/,top_pins.tcl top_scan.tcl top_macros.tcl top_pdn.tcl)
top_PLACE_HOOKS := $(addprefix $(FLOW_SCRIPT_DIR)/,top_place.tcl top_columns.tcl spare_cells.tcl top_chains.tcl)
top_CTS_HOOKS := $(addprefix $(FLOW_SCRIPT_DIR)/,pre_cts.tcl top_pre_cts.tcl top_post_cts.tcl top_scan_order.tcl top_bridges.tcl top_cts_repair.tcl)
top_CTS_REPAIR_SCRIPT := $(FLOW_SCRIPT_DIR)/top_cts_repair.tcl
top_ROUTE_HOOKS := $(addprefix $(FLOW_SCRIPT_DIR)/,route_layers.tcl top_route_layers.tcl top_global_route.tcl top_guide_check.tcl top_port_clocks.tcl top_partition_halo.tcl)
top_GRT_SCRIPT := $(FLOW_SCRIPT_DIR)/top_global_route.tcl
# The tile is built alone, after the partitions, so it takes most of the cores.
top_CORES ?= 12
top_ECO_REPAIR := 1
top_ECO_SECOND_PASS := 1
top_ECO_HOOKS := $(FLOW_SCRIPT_DIR)/top_eco_pre_repair.tcl

$(eval $(call flow_level,top,sf_slice))

.PHONY: top-views top-review
top-views: $(top_VIEW_FILES)

# The tile is rebuilt when the partitions' views change in content, not when
# a rebuilt partition writes the same views again.
$(eval $(call content_stamp,top_views,$(top_VIEW_FILES)))
$(STAMPS)/top_views.sha: $(top_VIEW_FILES)
$(top_RESULTS)/1_synth.odb: $(STAMPS)/top_views.sha

# Timing, a first global route with the wires across the notch corner, and a
# picture with the top's cells coloured by unit, by default at global placement.
top_REVIEW_ODB = $(or $(CHECK_ODB),3_3_place_gp.odb)
top-review: $(top_RESULTS)/$(top_REVIEW_ODB)
	$(top_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/top_review.tcl RUN_LOG_NAME_STEM=review_$(basename $(top_REVIEW_ODB)) CHECK_ODB=$(top_REVIEW_ODB)
	$${PYTHON_EXE:-python3} $(FLOW_SCRIPT_DIR)/top_image.py $(top_WORK)/reports/asap7/sf_slice/base/$(top_REVIEW_ODB).boxes $(top_WORK)/sf_slice_$(basename $(top_REVIEW_ODB)).png $(top_WORK)/reports/asap7/sf_slice/base/top_congestion.rpt

# The guide check must refuse a tree database with one guide put on M8.
.PHONY: top-guide-check-fails
top-guide-check-fails: $(top_RESULTS)/4_cts.odb
	if INPUT_ODB=$< FLOW_SCRIPTS=$(FLOW_SCRIPT_DIR) openroad -no_init -no_splash -exit tests/cases/guide_on_m8.tcl > $(top_LOGS)/guide_on_m8.log 2>&1; then \
	  echo "the guide check passed a guide on M8"; exit 1; \
	fi
	grep "FLW-0986" $(top_LOGS)/guide_on_m8.log

# CI
# The floorplan check must be seen to fail on a layout with known faults.
.PHONY: ci-flow check-floorplan-fails
ci-flow: bank-flow-checks bank-check-floorplan bank-early check-floorplan-fails

check-floorplan-fails: $(bank_RESULTS)/3_3_place_gp.odb
	$(bank_ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/floorplan_faults.tcl RUN_LOG_NAME_STEM=floorplan_faults
	if $(bank_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_faults CHECK_ODB=floorplan_faults.odb; then \
	  echo "check_floorplan passed a layout with faults"; exit 1; \
	fi
	for fault in orientation pin_side halo; do \
	  grep -q "^FAIL $$fault" $(bank_LOGS)/check_floorplan_faults.log || { echo "check_floorplan missed the $$fault fault"; exit 1; }; \
	done
