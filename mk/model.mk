model_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
model_build := $(model_root)/build/model
model_sources := $(wildcard $(model_root)/model/murphi/*.m)
model_logs := $(patsubst $(model_root)/model/murphi/%.m,$(model_build)/%.log,$(model_sources))

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 8
MODEL_TIMEOUT ?= 300

.PHONY: model
model: $(model_logs)

# the verifier stops at the first error and prints its trace
$(model_build)/%.c: $(model_root)/model/murphi/%.m
	@mkdir -p $(model_build)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(model_build)/%.verifier: $(model_build)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# a run that fails or passes the time limit leaves no log behind
$(model_build)/%.log: $(model_build)/%.verifier
	@rm -f $@ $@.part
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1; status=$$?; \
	end=$$(date +%s); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: stopped after $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.part; then \
	  grep -A4 "error trace for" $@.part | head -20; \
	  echo "$*: failed, trace in $@.part"; exit 1; \
	fi; \
	echo "$*: $$(grep -o '[0-9]* states, [0-9]* rules fired' $@.part), $$((end - start)) s"; \
	mv $@.part $@
