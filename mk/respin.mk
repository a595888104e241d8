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

$(RESPIN)/design.json: design.json designs/sf_remap.json $(RESPIN_PATCHES) $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*.sv)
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

$(REMAP_RESPIN)/6_final.gds: $(REMAP_BASE)/6_final.def $(REMAP_RESPIN_SCRIPTS)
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

# TOP LAYOUT
# Change 1 at the top: two XOR2 spares in front of bits 1:0 of u_return's line
# register, on the top's routed base, which is not signed off. The top is
# built on remap's base views, whose ports and budgets the respin keeps.
TOP_RESPIN := $(top_WORK)/results/asap7/sf_slice/respin
top_RESPIN_ORFS = $(subst FLOW_VARIANT=base,FLOW_VARIANT=respin,$(top_ORFS))

.PHONY: respin-top-eco

respin-top-eco: $(TOP_RESPIN)/6_final.gds

$(TOP_RESPIN)/6_final.gds: $(top_ECO_RESULTS)/6_final.def $(FLOW_SCRIPT_DIR)/respin_top.tcl
	mkdir -p $(TOP_RESPIN)
	cp $(top_ECO_RESULTS)/6_final.def $(TOP_RESPIN)/6_0_base.def
	cp $(top_ECO_RESULTS)/6_1_fill.sdc $(TOP_RESPIN)/6_0_base.sdc
	$(top_RESPIN_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/respin_top.tcl RUN_LOG_NAME_STEM=6_0_respin
	$(top_RESPIN_ORFS) do-6_report do-gds
