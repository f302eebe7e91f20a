# Murphi models of the tile cache protocol

BUILD ?= ../build/model
MODELS := cache_messages tag_pipeline
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR_FLAGS := --deadlock-detection stuck --threads $(THREADS)

.PHONY: model plan rumur $(MODELS)

model: $(MODELS)

rumur:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

$(MODELS): rumur
	mkdir -p $(BUILD)
	rumur $(RUMUR_FLAGS) --output $(BUILD)/$@.c murphi/$@.m
	cc -std=c11 -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || { grep -v "explored in" $(BUILD)/$@.log | tail -60; exit 1; }
	grep -q "No error found" $(BUILD)/$@.log
	@grep "states, " $(BUILD)/$@.log

# Each rule switched off alone must give a counterexample.
plan: rumur
	mkdir -p $(BUILD)/plan
	@for m in $(MODELS); do \
	  for r in $$(sed -n 's/^  \([A-Z_]*\): true;$$/\1/p' murphi/$$m.m); do \
	    base=$(BUILD)/plan/$$m-$$r; \
	    sed "s/^  $$r: true;/  $$r: false;/" murphi/$$m.m > $$base.m; \
	    rumur -q $(RUMUR_FLAGS) --output $$base.c $$base.m || exit 1; \
	    cc -std=c11 -O2 -mcx16 -o $$base $$base.c -lpthread || exit 1; \
	    timeout $(TIME_LIMIT) $$base > $$base.log 2>&1; \
	    grep -q "error(s) found" $$base.log || { echo "$$m without $$r: no counterexample"; exit 1; }; \
	    echo "$$m without $$r: $$(grep -m1 -E 'failed|deadlock' $$base.log | sed 's/^[[:space:]]*//')"; \
	  done; \
	done
