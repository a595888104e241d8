# HAND-OFF VIEWS
# build/handoff/LEVEL holds the layout, abstract, timing models for each
# corner, netlist, parasitics and the constraints of both modes as timed on
# the routed layout.
HANDOFF := $(CURDIR)/build/handoff

$(eval $(call partition_views,sf_slice))

define handoff_level
.PHONY: handoff-$(2)
handoff: handoff-$(2)

handoff-$(2): $$($(2)_VIEW_FILES) $$($(1)_ECO_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF)/$(2)
	cp $$($(1)_ECO_RESULTS)/6_final.gds $(HANDOFF)/$(2)/$(2).gds
	cp $$($(1)_ECO_RESULTS)/6_final.v $(HANDOFF)/$(2)/$(2).v
	cp $$($(1)_ECO_RESULTS)/6_final.spef $(HANDOFF)/$(2)/$(2).spef
	cp $$($(2)_VIEW_FILES) $(HANDOFF)/$(2)/
	for mode in func shift; do \
	  sdc=constraints/$(2)$$$$([ $$$$mode = shift ] && echo _shift).sdc; \
	  SIGNOFF_MODE=$$$$mode $$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$$$mode \
	    MODE_SDC=$(CURDIR)/$$$$sdc HANDOFF_RESULTS=$$($(1)_ECO_RESULTS) HANDOFF_SDC=$(HANDOFF)/$(2)/$(2)_$$$$mode.sdc || exit 1; \
	done
	ls -l $(HANDOFF)/$(2)
endef

.PHONY: handoff
$(eval $(call handoff_level,bank,sf_bank))
$(eval $(call handoff_level,remap,sf_remap))
$(eval $(call handoff_level,top,sf_slice))
