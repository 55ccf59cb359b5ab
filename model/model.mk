# PROTOCOL MODELS
MODEL_DIR      := $(BUILD)/model
MODEL_THREADS  := 4
MODEL_TIMEOUT  := 300
MODEL_MUTANT   ?= 0
MODELS         := opc_messages opc_slice_pipe opc_ring_handshake
MODEL_CFLAGS   := -O2 -mcx16

# Mutant numbers of each model, every one of which must fail
MUTANTS_opc_messages       := 1 2 3 4
MUTANTS_opc_slice_pipe     := 1 2 3
MUTANTS_opc_ring_handshake := 1 2 3 4 5

.PHONY: model model-mutants model-tool

model-tool:
	@command -v rumur >/dev/null || apt-get install -y rumur || (apt-get update && apt-get install -y rumur)
	@command -v rumur >/dev/null

# $(1) model, $(2) mutant number
define model_check
	mkdir -p $(MODEL_DIR)
	sed 's/^\(  MUTANT *: *\)0;/\1$(2);/' model/$(1).m > $(MODEL_DIR)/$(1)_$(2).m
	grep -q '^  MUTANT *: *$(2);' $(MODEL_DIR)/$(1)_$(2).m
	rumur --threads $(MODEL_THREADS) --symmetry-reduction off --deadlock-detection stuck \
	  --output $(MODEL_DIR)/$(1)_$(2).c $(MODEL_DIR)/$(1)_$(2).m
	cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1)_$(2) $(MODEL_DIR)/$(1)_$(2).c -lpthread
endef

# A model passes only when its checker exits 0 and reports no error within
# MODEL_TIMEOUT seconds, so a time-out or a crash fails the target.
model: model-tool
	@set -e; status=0; \
	for name in $(MODELS); do \
	  $(MAKE) --no-print-directory model-build-$$name-$(MODEL_MUTANT); \
	  start=$$(date +%s); \
	  if timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$${name}_$(MODEL_MUTANT) > $(MODEL_DIR)/$${name}_$(MODEL_MUTANT).log 2>&1 \
	     && grep -q 'No error found' $(MODEL_DIR)/$${name}_$(MODEL_MUTANT).log; then \
	    result=PASS; \
	  else \
	    result=FAIL; status=1; \
	  fi; \
	  states=$$(grep -E '^\s+[0-9]+ states' $(MODEL_DIR)/$${name}_$(MODEL_MUTANT).log | tail -1 | sed 's/^\s*//'); \
	  echo "$$result $$name mutant $(MODEL_MUTANT): $${states:-no state count} ($$(( $$(date +%s) - start )) s wall)"; \
	  if [ $$result = FAIL ]; then sed -n '/error trace for the error/,+2p' $(MODEL_DIR)/$${name}_$(MODEL_MUTANT).log; fi; \
	done; \
	exit $$status

# A mutant passes here only when its checker stops on an error of the model,
# not on a time-out or a crash.
model-mutants: model-tool
	@set -e; status=0; \
	for pair in $(foreach m,$(MODELS),$(addprefix $(m):,$(MUTANTS_$(m)))); do \
	  name=$${pair%%:*}; mutant=$${pair##*:}; \
	  $(MAKE) --no-print-directory model-build-$$name-$$mutant; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$${name}_$$mutant > $(MODEL_DIR)/$${name}_$$mutant.log 2>&1 && rc=0 || rc=$$?; \
	  message=$$(sed -n '/error trace for the error/{n;n;p;q}' $(MODEL_DIR)/$${name}_$$mutant.log | sed 's/^\s*//'); \
	  if [ $$rc = 1 ] && grep -q 'error(s) found' $(MODEL_DIR)/$${name}_$$mutant.log && [ -n "$$message" ]; then \
	    echo "FAILS AS EXPECTED $$name mutant $$mutant: $$message"; \
	  else \
	    echo "NOT CAUGHT $$name mutant $$mutant (exit $$rc)"; status=1; \
	  fi; \
	done; \
	exit $$status

model-build-%:
	$(call model_check,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))
