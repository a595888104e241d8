SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

BUILD := build
LEVELS := sf_bank sf_remap sf_slice
THREADS ?= 4

include mk/model.mk
include mk/checks.mk
include mk/handoff.mk
include mk/respin.mk

.PHONY: help ci ci-function ci-early ci-checks-fail signoff signoff-layouts signoff-runs

help:
	@echo "make ci              checks run on every landing (.ci/run)"
	@echo "make model           protocol models, outside CI"
	@echo "make bank-place      one level through placement (bank, remap, top)"
	@echo "make checks          the project's own checks on the built levels"
	@echo "make handoff         GDS, LEF, Liberty, netlist, SPEF and SDC of every level"
	@echo "make signoff         every level to GDS, then sign-off and the own checks"
	@echo "make respin-function revision B: patched copy in build/respin, bench, coverage, mutants"

# FUNCTION
# The levels are checked side by side, each in its own output folder, since a
# run empties its folder. Their logs are shown once all have ended. The
# planted faults of each configuration run here too, so that every landing
# shows the bench failing on them.
ci-function:
	mkdir -p $(BUILD)/signoff
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(THREADS) --only lock,design,bench,coverage,mutants,faults --out $(BUILD)/signoff/$$level.function > $(BUILD)/signoff/$$level.function.log 2>&1 & \
	done; \
	for level in $(LEVELS); do \
	  wait -n || status=1; \
	done; \
	for level in $(LEVELS); do \
	  cat $(BUILD)/signoff/$$level.function.log; \
	done; \
	exit $$status

# EARLY CONSTRAINT CHECKS
# The bank and remap are judged on their placed databases inside ci-flow,
# the top on its synthesised netlist.
# The top's synthesis reads the partitions' views, which are written from
# whichever of their databases exists when make starts, so it runs in a
# make of its own after ci-flow has placed them.
ci-early: ci-flow
	$(MAKE) --no-print-directory $(top_RESULTS)/1_synth.odb
	signoff run signoff/sf_slice.toml -j $(THREADS) --early $(top_RESULTS)/1_2_yosys.v --out $(BUILD)/signoff/sf_slice.early

# OWN CHECKS ON BAD INPUTS
ci-checks-fail: four-state-fails slvt-share-fails spare-rule-fails ir-split-fails utilisation-fails spef-read-fails

# The function checks, the partitions' placement and the own checks' bad
# inputs are independent, so they run side by side.
ci:
	$(MAKE) --no-print-directory -j3 ci-function four-state ci-early ci-checks-fail

# SIGN-OFF
# The partitions are built and judged before the top, which reads their views
# and their sign-off verdicts. Each step is a make of its own, because the
# views are written from whichever database a level has when make starts.
# The two partitions are built side by side, and judged side by side with
# half the threads each, their logs kept next to their report folders.
# Revision B's remap and tile are then made from the routed bases and judged
# after them.
SIGNOFF_THREADS ?= 8
# For example --record, to add each level's verdict to runs/signoff.csv
SIGNOFF_ARGS ?=

signoff-layouts:
	$(MAKE) --no-print-directory -j2 bank-eco remap-eco
	$(MAKE) --no-print-directory handoff-sf_bank handoff-sf_remap
	$(MAKE) --no-print-directory top-eco
	$(MAKE) --no-print-directory handoff-sf_slice
	$(MAKE) --no-print-directory respin respin-remap-synth
	$(MAKE) --no-print-directory respin-remap-eco
	$(MAKE) --no-print-directory respin-handoff-sf_remap
	$(MAKE) --no-print-directory respin-top-synth respin-top-eco
	$(MAKE) --no-print-directory respin-handoff-sf_slice

signoff-runs:
	mkdir -p $(BUILD)/signoff
	status=0; \
	for level in sf_bank sf_remap; do \
	  signoff run signoff/$$level.toml $(SIGNOFF_ARGS) -j $$(( ($(SIGNOFF_THREADS) + 1) / 2 )) > $(BUILD)/signoff/$$level.log 2>&1 & \
	done; \
	for level in sf_bank sf_remap; do \
	  wait -n || status=1; \
	done; \
	cat $(BUILD)/signoff/sf_bank.log $(BUILD)/signoff/sf_remap.log; \
	signoff run signoff/sf_slice.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_THREADS) || status=1; \
	signoff run signoff/sf_remap_respin.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_THREADS) || status=1; \
	signoff run signoff/sf_slice_respin.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_THREADS) || status=1; \
	exit $$status

signoff: signoff-layouts
	status=0; \
	$(MAKE) --no-print-directory signoff-runs || status=1; \
	$(MAKE) --no-print-directory -k checks flat-timing flat-timing-respin respin-remap-checks respin-top-checks || status=1; \
	exit $$status
