SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

BUILD := build
LEVELS := sf_bank sf_remap sf_slice
THREADS ?= 4

include mk/model.mk
include mk/checks.mk

.PHONY: help ci ci-function ci-early ci-checks-fail

help:
	@echo "make ci              checks run on every landing (.ci/run)"
	@echo "make model           protocol models, outside CI"
	@echo "make bank-place      one level through placement (bank, remap, top)"
	@echo "make checks          the project's own checks on the built levels"

# FUNCTION
# Each level gets its own output folder, since a run empties its folder.
ci-function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(THREADS) --only lock,design,bench,mutants --out $(BUILD)/signoff/$$level.function || exit 1; \
	done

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
ci-checks-fail: four-state-fails slvt-share-fails spare-rule-fails ir-split-fails utilisation-fails

ci: ci-function four-state ci-flow ci-early ci-checks-fail
