# PROTOCOL MODELS
# Keep the including Makefile's default goal, which the first target below would take.
model_default_goal := $(.DEFAULT_GOAL)
MODEL_SOURCE ?= model/murphi
MODEL_BUILD ?= build/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_BUDGET ?= 300

.PHONY: model model-variants model-tools

model-tools:
	@for tool in $(RUMUR) $(MODEL_CC) timeout; do \
	  command -v $$tool > /dev/null || { echo "model: $$tool not found"; exit 1; }; \
	done

# Build and run one model. A time-out, a crash or any error fails.
# $(1) model
define model_run
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$(1).c $(MODEL_SOURCE)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@timeout $(MODEL_BUDGET) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$?; \
	grep -E 'cover|states, ' $(MODEL_BUILD)/$(1).log; \
	if [ $$status -eq 124 ]; then echo "model $(1): ran past $(MODEL_BUDGET) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  grep -A2 'error trace for' $(MODEL_BUILD)/$(1).log; \
	  echo "model $(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi; \
	echo "model $(1): pass"
endef

model: model-tools
	$(call model_run,sf_messages)
	$(call model_run,sf_pipeline)

# Run a model with switches changed, which must fail with the given error. One thread
# keeps the search breadth-first, so the trace is a shortest counterexample.
# $(1) variant, $(2) model, $(3) switches as NAME=value, $(4) expected error
define model_variant
	@mkdir -p $(MODEL_BUILD)/$(1)
	sed $(foreach switch,$(3),-e 's/^  $(firstword $(subst =, ,$(switch))): [a-z]*;/  $(subst =,: ,$(switch));/') \
	  $(MODEL_SOURCE)/$(2).m > $(MODEL_BUILD)/$(1)/$(2).m
	$(foreach switch,$(3),grep -q '^  $(subst =,: ,$(switch));' $(MODEL_BUILD)/$(1)/$(2).m &&) true
	$(RUMUR) --threads 1 --deadlock-detection stuck --output $(MODEL_BUILD)/$(1)/$(2).c $(MODEL_BUILD)/$(1)/$(2).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1)/$(2) $(MODEL_BUILD)/$(1)/$(2).c -lpthread
	@timeout $(MODEL_BUDGET) $(MODEL_BUILD)/$(1)/$(2) > $(MODEL_BUILD)/$(1)/$(2).log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q -F '$(4)' $(MODEL_BUILD)/$(1)/$(2).log; then \
	  echo 'model variant $(1): expected $(4)'; echo "exit status $$status"; exit 1; \
	fi; \
	echo 'model variant $(1): fails as expected with $(4)'
endef

model-variants: model-tools
	$(call model_variant,requester-left-out,sf_messages,REQUESTER_IN_BACK_INVALIDATE=false,invariant "filter covers caches" failed)
	$(call model_variant,snoop-overtakes,sf_messages,SNOOP_WAITS_FOR_RESPONSES=false CHECK_COVERING=false,invariant "single writer" failed)
	$(call model_variant,response-overtakes,sf_messages,RESPONSE_WAITS_FOR_SNOOPS=false,snoop for a line not held)
	$(call model_variant,mesh-reorders,sf_messages,MESH_KEEPS_LINK_ORDER=false,invariant "filter covers caches" failed)
	$(call model_variant,early-grant,sf_messages,GRANT_AFTER_EARLIER_SNOOPS=false,invariant "single writer" failed)
	$(call model_variant,late-grant,sf_messages,GRANT_AFTER_LATER_SNOOPS=true,deadlock)
	$(call model_variant,newest-forward,sf_pipeline,FORWARD_PER_WORD=false,hit or victim differs from the serial order)
	$(call model_variant,no-write-register,sf_pipeline,WRITE_REGISTER=false,read meets a write)

.DEFAULT_GOAL := $(model_default_goal)
