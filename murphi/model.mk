MODEL_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MODEL_SOURCE  := $(MODEL_ROOT)/murphi
MODEL_BUILD   := $(MODEL_ROOT)/build/murphi
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_RUMUR   := rumur --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_CC      := cc -std=c11 -O2 -mcx16

# One thread makes the search breadth-first, so a variant always stops at
# its shortest counterexample.
MODEL_VARIANT_RUMUR := rumur --threads 1 --deadlock-detection stuck

# A model is generated from its source, optionally with its constants
# rewritten by sed, then compiled and run against the time limit.
# $(1) run name, $(2) source model, $(3) sed expression
define model_run
	@mkdir -p $(MODEL_BUILD)
	sed -e '$(3)' $(MODEL_SOURCE)/$(2).m > $(MODEL_BUILD)/$(1).m
	$(MODEL_RUMUR) $(MODEL_BUILD)/$(1).m --output $(MODEL_BUILD)/$(1).c
	$(MODEL_CC) $(MODEL_BUILD)/$(1).c -o $(MODEL_BUILD)/$(1) -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	  status=$$?; \
	  grep -E 'states, .* rules fired' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*/$(1): /'; \
	  test $$status -eq 0 && grep -q 'No error found' $(MODEL_BUILD)/$(1).log \
	    || { echo "$(1): FAILED (exit $$status), see $(MODEL_BUILD)/$(1).log"; exit 1; }
endef

.PHONY: model model-install model-variants model-scoreboard model-early-depth model-early-depth-freeze

model: model-scoreboard model-early-depth model-early-depth-freeze

model-install:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }

model-scoreboard:
	@command -v rumur > /dev/null || { echo "rumur is not installed: make model-install"; exit 1; }
	$(call model_run,scoreboard,scoreboard,)

model-early-depth:
	@command -v rumur > /dev/null || { echo "rumur is not installed: make model-install"; exit 1; }
	$(call model_run,early_depth,early_depth,)

# The specification does not say where the scoreboard's wait stops D0 to D3,
# so the reading in which it freezes them is checked too.
model-early-depth-freeze:
	@command -v rumur > /dev/null || { echo "rumur is not installed: make model-install"; exit 1; }
	$(call model_run,early_depth_freeze,early_depth,s/^\( *STALL_MODE *:\).*/\1 FREEZE;/)

# Every broken variant must fail with its own message. The list holds the
# model, the variant, a depth function or -, and the expected message.
model-variants:
	@command -v rumur > /dev/null || { echo "rumur is not installed: make model-install"; exit 1; }
	@mkdir -p $(MODEL_BUILD)/variants
	@failures=0; \
	while read model variant function expected; do \
	  name=$(MODEL_BUILD)/variants/$${model}_$${variant}; \
	  edit="s/^\( *VARIANT *:\).*/\1 $$variant;/"; \
	  if [ "$$function" != "-" ]; then edit="$$edit;s/^\( *DEPTH_FUNCTION *:\).*/\1 $$function;/"; fi; \
	  sed -e "$$edit" $(MODEL_SOURCE)/$$model.m > $$name.m; \
	  $(MODEL_VARIANT_RUMUR) $$name.m --output $$name.c && \
	  $(MODEL_CC) $$name.c -o $$name -lpthread || { failures=$$((failures + 1)); continue; }; \
	  timeout $(MODEL_TIMEOUT) $$name > $$name.log 2>&1; \
	  if grep -qF "$$expected" $$name.log && ! grep -q 'No error found' $$name.log; then \
	    echo "$${model} variant $$variant: found ($$expected)"; \
	  else \
	    echo "$${model} variant $$variant: NOT FOUND, see $$name.log"; failures=$$((failures + 1)); \
	  fi; \
	done < $(MODEL_SOURCE)/variants.txt; \
	test $$failures -eq 0
