# METAL-ONLY RESPIN
# Revision B is the frozen RTL, model and testbench with the patches in eco/
# applied to a copy, so that the base builds from the same tree unchanged.
RESPIN := $(BUILD)/respin
RESPIN_PATCHES ?= eco/bank_index.patch eco/misroute_log.patch eco/model.patch eco/bench.patch eco/respin_tests.patch
RESPIN_THREADS ?= 3

.PHONY: respin respin-bench respin-function respin-faults

# The design descriptions are the base's, with their sources moved to the copy.
# Remap is judged at its own level too, since both changes touch it. The
# revision's own tests follow two of the base's runs at the top, from a mesh
# reset, because the bench allows no more than twelve runs.
RESPIN_SOURCES := sed -e 's\#"\(rtl\|model\|tb\)/\#"$(RESPIN)/\1/\#'
RESPIN_RUNS := -e 's\#"+test=streams"\#"+test=streams +then=bank_index"\#' \
  -e 's\#"+test=misroute"\#"+test=misroute +then=misroute_log"\#'

$(eval $(call content_stamp,respin_sources,design.json designs/sf_remap.json $(RESPIN_PATCHES) $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*.sv)))

$(RESPIN)/design.json: $(STAMPS)/respin_sources.sha
	rm -rf $(RESPIN)
	mkdir -p $(RESPIN)/designs
	cp -r rtl model tb $(RESPIN)/
	for patch in $(RESPIN_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(RESPIN) < $$patch || exit 1; \
	done
	$(RESPIN_SOURCES) designs/sf_remap.json > $(RESPIN)/designs/sf_remap.json
	$(RESPIN_SOURCES) $(RESPIN_RUNS) design.json > $@

respin: $(RESPIN)/design.json

# FUNCTION
respin-bench: respin
	signoff run signoff/sf_slice_respin.toml -j $(RESPIN_THREADS) --only design,bench --out $(BUILD)/signoff/sf_slice_respin.bench

respin-function: respin
	status=0; \
	for level in sf_slice sf_remap; do \
	  signoff run signoff/$${level}_respin.toml -j $(RESPIN_THREADS) --only design,bench,coverage,mutants --out $(BUILD)/signoff/$${level}_respin.function || status=1; \
	done; \
	exit $$status

# Broken copies of the revision, each of which the bench must fail
respin-faults: respin
	signoff run signoff/sf_slice_respin.toml -j $(RESPIN_THREADS) --only bench,faults --out $(BUILD)/signoff/sf_slice_respin.faults

# REMAP LAYOUT
# Revision B's remap is the base's routed database with spare cells
# reconnected, as a flow variant of its own. Its patched RTL is synthesised
# there too, as the reference for equivalence.
ifndef remap_ORFS
include mk/flow.mk
endif

REMAP_BASE := $(remap_ECO_RESULTS)
REMAP_RESPIN := $(remap_WORK)/results/asap7/sf_remap/respin
remap_RESPIN_ORFS = $(subst FLOW_VARIANT=base,FLOW_VARIANT=respin,$(remap_ORFS))
REMAP_RESPIN_SOURCES := $(patsubst rtl/%,$(CURDIR)/$(RESPIN)/rtl/%,$(call flow_sources,sf_remap))

.PHONY: respin-remap-synth

respin-remap-synth: $(REMAP_RESPIN)/1_2_yosys.v

$(REMAP_RESPIN)/1_2_yosys.v: $(RESPIN)/design.json
	$(remap_RESPIN_ORFS) VERILOG_FILES='$(REMAP_RESPIN_SOURCES)' do-yosys-canonicalize do-yosys

# The base's final layout is copied in as the variant's start, since ORFS
# reads a stage's files from the variant's own results. The route runs on
# cut-back cell pins, and its DEF is read again with the kit's LEFs.
.PHONY: respin-remap-eco

respin-remap-eco: $(REMAP_RESPIN)/6_final.gds

REMAP_RESPIN_SCRIPTS := $(addprefix $(FLOW_SCRIPT_DIR)/,respin_remap.tcl respin_finish.tcl respin_geometry.tcl respin_access_lef.py)

$(eval $(call content_stamp,respin_remap,$(REMAP_RESPIN_SCRIPTS)))

$(REMAP_RESPIN)/6_final.gds: $(REMAP_BASE)/6_final.def $(STAMPS)/respin_remap.sha
	mkdir -p $(REMAP_RESPIN)
	cp $(REMAP_BASE)/6_final.def $(REMAP_RESPIN)/6_0_base.def
	cp $(REMAP_BASE)/6_1_fill.sdc $(REMAP_RESPIN)/6_0_base.sdc
	$(remap_RESPIN_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/respin_remap.tcl RUN_LOG_NAME_STEM=6_0_respin
	$(remap_RESPIN_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/respin_finish.tcl RUN_LOG_NAME_STEM=6_0_finish
	$(remap_RESPIN_ORFS) do-6_report do-gds

# METAL-ONLY CHECKS
# The gate count compares the two layouts' DEF, and the XOR their GDS on
# every layer below V1.
.PHONY: respin-remap-gates respin-remap-xor respin-remap-checks respin-gates-fails respin-xor-fails

respin-remap-checks: respin-remap-gates respin-remap-xor

respin-remap-gates: $(REMAP_RESPIN)/6_final.gds
	scripts/eco_gate_count $(REMAP_BASE)/6_final.def $(REMAP_RESPIN)/6_final.def

respin-remap-xor: $(REMAP_RESPIN)/6_final.gds
	$${PYTHON_EXE:-python3} scripts/base_layer_xor $(REMAP_BASE)/6_final.gds $(REMAP_RESPIN)/6_final.gds

# BAD INPUTS
# The respin's DEF with one spare moved and one resized, and the base's GDS
# with one M1 shape moved.
respin-gates-fails: $(REMAP_RESPIN)/6_final.gds
	mkdir -p $(CHECK_WORK)/cases
	python3 tests/cases/def_move_cell.py $(REMAP_RESPIN)/6_final.def $(CHECK_WORK)/cases/respin_moved.def spare_49_xor2 spare_56_xor2
	$(call expect_failure,eco_gate_count,scripts/eco_gate_count $(REMAP_BASE)/6_final.def $(CHECK_WORK)/cases/respin_moved.def,moved resized)

respin-xor-fails: $(REMAP_RESPIN)/6_final.gds
	mkdir -p $(CHECK_WORK)/cases
	$${PYTHON_EXE:-python3} tests/cases/gds_move_m1.py $(REMAP_BASE)/6_final.gds $(CHECK_WORK)/cases/respin_m1_moved.gds
	$(call expect_failure,base_layer_xor,$${PYTHON_EXE:-python3} scripts/base_layer_xor $(REMAP_BASE)/6_final.gds $(CHECK_WORK)/cases/respin_m1_moved.gds,19/0)

# TIMING
# Slack of the paths that the changes touch, on the flow's own extraction of
# the base and the respin layouts.
.PHONY: respin-remap-timing
respin-remap-timing: $(REMAP_RESPIN)/6_final.gds
	$(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(remap_ORFS)) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/respin_timing.tcl RUN_LOG_NAME_STEM=respin_timing
	$(remap_RESPIN_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/respin_timing.tcl RUN_LOG_NAME_STEM=respin_timing
	grep -h RESPIN_TIMING $(remap_WORK)/logs/asap7/sf_remap/eco/respin_timing.log $(remap_WORK)/logs/asap7/sf_remap/respin/respin_timing.log

# Revision B timed flat, from its remap's and tile's final netlists and
# parasitics with the base banks'. The reserve that the two changes spend is
# reported but not judged.
FLAT_RESPIN := $(CHECK_WORK)/flat_respin
.PHONY: flat-timing-respin
flat-timing-respin:
	rm -rf $(FLAT_RESPIN)/results
	mkdir -p $(addprefix $(FLAT_RESPIN)/results/,sf_bank sf_remap sf_slice)
	for file in 6_final.v 6_final.spef; do \
	  ln -s $(bank_ECO_RESULTS)/$$file $(FLAT_RESPIN)/results/sf_bank/$$file; \
	  ln -s $(REMAP_RESPIN)/$$file $(FLAT_RESPIN)/results/sf_remap/$$file; \
	  ln -s $(TOP_RESPIN)/$$file $(FLAT_RESPIN)/results/sf_slice/$$file; \
	done
	scripts/flat_timing --respin --results $(FLAT_RESPIN)/results --threads $(FLAT_TIMING_THREADS) --work $(FLAT_RESPIN)/work

# TOP LAYOUT
# Change 1 at the top: two XOR2 spares in front of bits 1:0 of u_return's line
# register, on the tile's final layout, as a flow variant of its own. The tile
# reads revision B's remap views (HAND-OFF VIEWS below), written from its
# routed database, and its GDS merges revision B's remap with the base banks.
# The patched top is synthesised there too, as the reference for equivalence.
TOP_BASE := $(top_ECO_RESULTS)
TOP_RESPIN := $(top_WORK)/results/asap7/sf_slice/respin
TOP_RESPIN_GDS := $(bank_ECO_RESULTS)/6_final.gds $(REMAP_RESPIN)/6_final.gds
REMAP_RESPIN_VIEWS := $(HANDOFF)/respin/sf_remap
REMAP_RESPIN_VIEW_FILES := $(REMAP_RESPIN_VIEWS)/sf_remap.lef $(foreach corner,$(VIEW_CORNERS),$(REMAP_RESPIN_VIEWS)/sf_remap_$(corner).lib)
top_RESPIN_ORFS = $(subst FLOW_VARIANT=base,FLOW_VARIANT=respin,$(top_ORFS)) ADDITIONAL_GDS='$(TOP_RESPIN_GDS)' SF_REMAP_VIEWS=$(REMAP_RESPIN_VIEWS)
TOP_RESPIN_SOURCES := $(patsubst rtl/%,$(CURDIR)/$(RESPIN)/rtl/%,$(filter-out rtl/sf_bank% rtl/sf_remap% rtl/sf_sram.sv,$(call flow_sources,sf_slice)))

.PHONY: respin-top-synth respin-top-eco

respin-top-synth: $(TOP_RESPIN)/1_2_yosys.v

$(TOP_RESPIN)/1_2_yosys.v: $(RESPIN)/design.json $(REMAP_RESPIN_VIEW_FILES)
	$(top_RESPIN_ORFS) VERILOG_FILES='$(TOP_RESPIN_SOURCES)' do-yosys-canonicalize do-yosys

# The route reads cut-back cell LEFs and its DEF is finished as remap's is
# (REMAP LAYOUT). The base tile's files have no rule here, and the banks' GDS
# is merged but not a prerequisite, so that the respin never rebuilds the
# base tile or a partition.
respin-top-eco: $(TOP_RESPIN)/6_final.gds

TOP_RESPIN_SCRIPTS := $(addprefix $(FLOW_SCRIPT_DIR)/,respin_top.tcl respin_finish.tcl respin_geometry.tcl respin_access_lef.py)

$(eval $(call content_stamp,respin_top,$(TOP_RESPIN_SCRIPTS)))

$(TOP_RESPIN)/6_final.gds: $(TOP_BASE)/6_final.def $(REMAP_RESPIN)/6_final.gds $(REMAP_RESPIN_VIEW_FILES) $(STAMPS)/respin_top.sha
	mkdir -p $(TOP_RESPIN)
	cp $(TOP_BASE)/6_final.def $(TOP_RESPIN)/6_0_base.def
	cp $(TOP_BASE)/6_1_fill.sdc $(TOP_RESPIN)/6_0_base.sdc
	$(top_RESPIN_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/respin_top.tcl RUN_LOG_NAME_STEM=6_0_respin
	$(top_RESPIN_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/respin_finish.tcl RUN_LOG_NAME_STEM=6_0_finish
	$(top_RESPIN_ORFS) do-6_report do-gds

# Both tiles' GDS hold their partitions, so the XOR covers the top, the banks
# and remap at once. The base tile's GDS must hold the same bank layouts as
# the respin's, or the XOR finds the banks' own changes.
.PHONY: respin-top-gates respin-top-xor respin-top-checks

respin-top-checks: respin-top-gates respin-top-xor

respin-top-gates: $(TOP_RESPIN)/6_final.gds
	scripts/eco_gate_count $(TOP_BASE)/6_final.def $(TOP_RESPIN)/6_final.def

respin-top-xor: $(TOP_RESPIN)/6_final.gds
	$${PYTHON_EXE:-python3} scripts/base_layer_xor $(TOP_BASE)/6_final.gds $(TOP_RESPIN)/6_final.gds

# HAND-OFF VIEWS
# build/handoff/respin/LEVEL holds the same views of revision B's remap and
# tile, written from their own routed databases. The banks are unchanged, and
# their base views serve both revisions.
RESPIN_HANDOFF := $(HANDOFF)/respin

# Revision B's remap views are made by its hand-off, which the tile waits for.
$(REMAP_RESPIN_VIEW_FILES):
	@test -s $@ || { echo "$@ is missing: make respin-handoff-sf_remap first"; exit 1; }

# Every run that reads the SPEF must log no warning on its lines.
# $(1) design, $(2) ORFS command, $(3) results folder, $(4) config folder
define respin_handoff_level
.PHONY: respin-handoff-$(1)
respin-handoff: respin-handoff-$(1)

respin-handoff-$(1): $(3)/6_final.gds
	mkdir -p $(RESPIN_HANDOFF)/$(1)
	cp $(3)/6_final.gds $(RESPIN_HANDOFF)/$(1)/$(1).gds
	cp $(3)/6_final.v $(RESPIN_HANDOFF)/$(1)/$(1).v
	cp $(3)/6_final.spef $(RESPIN_HANDOFF)/$(1)/$(1).spef
	for corner in $(VIEW_CORNERS); do \
	  $$(MAKE) --no-print-directory -C $$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(4)/config.mk WORK_HOME=$(RESPIN_HANDOFF)/orfs/$(1) FLOW_VARIANT=respin NUM_CORES=4 CORNERS=$$$$corner run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/partition_views.tcl RUN_LOG_NAME_STEM=views_$$$$corner VIEW_ODB=$(3)/6_final.odb VIEW_LIB=$(RESPIN_HANDOFF)/$(1)/$(1)_$$$$corner.lib $$$$([ $$$$corner = slow ] && echo VIEW_LEF=$(RESPIN_HANDOFF)/$(1)/$(1).lef) || exit 1; \
	done
	for mode in func shift; do \
	  sdc=constraints/$(1)$$$$([ $$$$mode = shift ] && echo _shift).sdc; \
	  SIGNOFF_MODE=$$$$mode $(2) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$$$mode \
	    MODE_SDC=$(CURDIR)/$$$$sdc HANDOFF_RESULTS=$(3) HANDOFF_SDC=$(RESPIN_HANDOFF)/$(1)/$(1)_$$$$mode.sdc || exit 1; \
	done
	scripts/spef_read_check $$(foreach corner,$$(VIEW_CORNERS),$(RESPIN_HANDOFF)/orfs/$(1)/logs/asap7/$(1)/respin/views_$$(corner).log) \
	  $$(foreach mode,func shift,$(subst /results/,/logs/,$(3))/handoff_sdc_$$(mode).log)
	ls -l $(RESPIN_HANDOFF)/$(1)
endef

.PHONY: respin-handoff
$(eval $(call respin_handoff_level,sf_remap,$(remap_RESPIN_ORFS),$(REMAP_RESPIN),sf_remap))
$(eval $(call respin_handoff_level,sf_slice,$(top_RESPIN_ORFS),$(TOP_RESPIN),sf_slice))
