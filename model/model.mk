# Protocol models, checked with rumur outside CI

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_OUT := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CC := cc -O2 -mcx16 -pthread

# rumur only bounds the threads when it writes the verifier, so they are pinned here
define model_check
	rumur --threads $(MODEL_THREADS) --counterexample-trace full -o $(MODEL_OUT)/$(1).c $(2)
	$(MODEL_CC) -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c
	timeout $(MODEL_SECONDS) $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1 \
	  || { tail -n 40 $(MODEL_OUT)/$(1).log; echo "model $(1) failed or ran out of time"; exit 1; }
	grep -q "No error found" $(MODEL_OUT)/$(1).log \
	  || { echo "model $(1) gave no verdict"; exit 1; }
	grep -A2 "State Space Explored" $(MODEL_OUT)/$(1).log | tail -n 1 | sed 's/^[[:space:]]*/$(1): /'

endef

.PHONY: model
model:
	mkdir -p $(MODEL_OUT)
	$(call model_check,messages,$(MODEL_DIR)/murphi/messages.m)
	$(call model_check,pipeline,$(MODEL_DIR)/murphi/pipeline.m)
	sed -e 's/^  ENTRIES: 1;/  ENTRIES: 2;/' -e 's/^  EVENT_CORES: 2;/  EVENT_CORES: 1;/' \
	  $(MODEL_DIR)/murphi/pipeline.m > $(MODEL_OUT)/pipeline_table.m
	grep -q '^  ENTRIES: 2;' $(MODEL_OUT)/pipeline_table.m
	grep -q '^  EVENT_CORES: 1;' $(MODEL_OUT)/pipeline_table.m
	$(call model_check,pipeline_table,$(MODEL_OUT)/pipeline_table.m)
