# The flow's rules build the databases that the checks read.
ifndef bank_RESULTS
include mk/flow.mk
endif

CHECK_WORK := $(CURDIR)/build/checks
check_results = $(CURDIR)/build/flow/$(1)/results/asap7/$(1)/base

.PHONY: checks four-state four-state-netlist slvt-share scan-shift spare-rule ir-split utilisation flat-timing flat-timing-compare

checks: four-state four-state-netlist slvt-share scan-shift spare-rule ir-split utilisation

# RESET
four-state:
	scripts/four_state_sim

four-state-netlist: $(foreach level,sf_bank sf_remap sf_slice,$(call check_results,$(level))/1_synth.odb)
	scripts/four_state_sim --netlist all --work $(CHECK_WORK)/four_state_netlist

# CELL MIX
slvt-share: $(foreach level,sf_bank sf_remap sf_slice,$(call check_results,$(level))/1_synth.odb)
	scripts/slvt_share sf_bank sf_remap sf_slice

# SCAN AND SPARES
# Both read the newest database of a level, which is at least its global
# placement, where the chains are stitched and the spares placed.
define check_level
.PHONY: scan-shift-$(1) spare-rule-$(1)
scan-shift: scan-shift-$(1)
spare-rule: spare-rule-$(1)

scan-shift-$(1): $(call check_results,$(1))/3_3_place_gp.odb
	scripts/scan_shift_sim $(1)

spare-rule-$(1): $(call check_results,$(1))/3_3_place_gp.odb
	scripts/spare_rule $(1)
endef

$(foreach level,sf_bank sf_remap sf_slice,$(eval $(call check_level,$(level))))

# POWER AND FLOORPLAN
ir-split:
	scripts/ir_split

utilisation: $(call check_results,sf_slice)/3_3_place_gp.odb
	scripts/utilisation

# FLAT TIMING
# The levels' final netlists and extracted parasitics, as their sign-off runs
# wrote them, timed as one design. They can be given on the command line as
# copies in one folder (LEVEL/6_final.v and LEVEL/6_final.spef).
FLAT_TIMING_RESULTS ?=
FLAT_TIMING_THREADS ?= 4
flat_timing_inputs = --threads $(FLAT_TIMING_THREADS) $(if $(FLAT_TIMING_RESULTS),--results $(FLAT_TIMING_RESULTS))

flat-timing:
	scripts/flat_timing --remap-alone $(flat_timing_inputs)

# The same, and the tile once more on the partitions' Liberty views as its
# sign-off times it, with the worst slack through each group of partition
# pins set side by side. Differences are reported and never fail.
flat-timing-compare:
	scripts/flat_timing --remap-alone --compare-views $(flat_timing_inputs) --work $(CHECK_WORK)/flat_compare

# BAD INPUTS
# Each check runs on its own bad input and must fail on the item named.
# $(1) check, $(2) command, $(3) items that must fail
define expect_failure
	mkdir -p $(CHECK_WORK)/fails
	if $(2) > $(CHECK_WORK)/fails/$(1).log 2>&1; then \
	  cat $(CHECK_WORK)/fails/$(1).log; echo "$(1) passed its bad input"; exit 1; \
	fi
	for item in $(3); do \
	  grep -q "^FAIL $$item:" $(CHECK_WORK)/fails/$(1).log || { cat $(CHECK_WORK)/fails/$(1).log; echo "$(1) missed $$item"; exit 1; }; \
	done
	@echo "$(1) fails on its bad input"
endef

.PHONY: checks-fail four-state-fails slvt-share-fails scan-shift-fails scan-shift-tile-fails spare-rule-fails ir-split-fails utilisation-fails flat-timing-fails flat-timing-gates-fails flat-timing-compare-fails spef-read-fails

checks-fail: four-state-fails slvt-share-fails scan-shift-fails scan-shift-tile-fails spare-rule-fails ir-split-fails utilisation-fails flat-timing-fails flat-timing-gates-fails flat-timing-compare-fails spef-read-fails

four-state-fails:
	$(call expect_failure,four_state_sim,scripts/four_state_sim --patch tests/cases/four_state_enable_reset.patch --work $(CHECK_WORK)/fails/four_state,req_credit)

slvt-share-fails:
	$(call expect_failure,slvt_share,scripts/slvt_share tests/cases/slvt_heavy.v --work $(CHECK_WORK)/fails/slvt_share,slvt_heavy)

scan-shift-fails: $(call check_results,sf_bank)/3_3_place_gp.odb
	mkdir -p $(CHECK_WORK)/fails
	INPUT_ODB=$< OUTPUT_ODB=$(CHECK_WORK)/fails/scan_chain_break.odb openroad -no_init -no_splash -threads 4 -exit tests/cases/scan_chain_break.tcl
	$(call expect_failure,scan_shift_sim,scripts/scan_shift_sim sf_bank --odb $(CHECK_WORK)/fails/scan_chain_break.odb --work $(CHECK_WORK)/fails/scan_shift,"chain 1")

# The tile's placed database and its stitching record can be given on the
# command line, for example as copies taken while a flow rewrites them.
SCAN_TILE_ODB ?= $(call check_results,sf_slice)/3_3_place_gp.odb
SCAN_TILE_RECORD ?= $(CURDIR)/build/flow/sf_slice/logs/asap7/sf_slice/base/3_3_place_gp.log

scan-shift-tile-fails: $(SCAN_TILE_ODB)
	mkdir -p $(CHECK_WORK)/fails
	INPUT_ODB=$< OUTPUT_ODB=$(CHECK_WORK)/fails/scan_tile_break.odb openroad -no_init -no_splash -threads 4 -exit tests/cases/scan_tile_break.tcl
	$(call expect_failure,scan_shift_sim_tile,scripts/scan_shift_sim sf_slice --odb $(CHECK_WORK)/fails/scan_tile_break.odb --record $(SCAN_TILE_RECORD) --work $(CHECK_WORK)/fails/scan_shift_tile,"chain 6" "chain 22")

# The second case's chain passes a hold delay cell, so only the flop whose
# scan output ends in one may be named.
spare-rule-fails:
	python3 tests/cases/write_bad_layouts.py $(CHECK_WORK)/cases
	$(call expect_failure,spare_rule,scripts/spare_rule spare_missing --def $(CHECK_WORK)/cases/spare_missing.def --work $(CHECK_WORK)/fails/spare_rule,clusters "distance xor2")
	$(call expect_failure,spare_rule_chain,scripts/spare_rule spare_chain_dead --def $(CHECK_WORK)/cases/spare_chain_dead.def --work $(CHECK_WORK)/fails/spare_rule_chain,"flop chains")
	grep -q "^FAIL flop chains: 1 of 2 .*(spare_1_flop)" $(CHECK_WORK)/fails/spare_rule_chain.log

ir-split-fails:
	$(call expect_failure,ir_split,scripts/ir_split --reports tests/cases/ir_split,sf_bank stack)

utilisation-fails:
	python3 tests/cases/write_bad_layouts.py $(CHECK_WORK)/cases
	$(call expect_failure,utilisation,scripts/utilisation --def $(CHECK_WORK)/cases/top_channels.def --lef tests/cases/top_channels.lef --work $(CHECK_WORK)/fails/utilisation,channel)

flat-timing-fails:
	$(call expect_failure,flat_timing,scripts/flat_timing $(flat_timing_inputs) --extra-sdc tests/cases/flat_timing_tight.sdc --work $(CHECK_WORK)/fails/flat_timing,setup/func/slow)

flat-timing-gates-fails:
	$(call expect_failure,flat_timing_gates,scripts/flat_timing $(flat_timing_inputs) --extra-sdc tests/cases/flat_timing_gates_held.sdc --work $(CHECK_WORK)/fails/flat_timing_gates,shift/slow/unconstrained shift/fast/unconstrained)

spef-read-fails:
	$(call expect_failure,spef_read_check,scripts/spef_read_check tests/cases/spef_unread_messages.txt,tests/cases/spef_unread_messages.txt)

flat-timing-compare-fails:
	$(call expect_failure,flat_timing_compare,scripts/flat_timing $(flat_timing_inputs) --compare-views --views tests/cases --work $(CHECK_WORK)/fails/flat_timing_compare,input)
