SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.DEFAULT_GOAL := check

BUILD := build
LEVELS := rast_slice rast_top
SIGNOFF_CORES := 4

# SOURCES
# The design descriptions in designs/ are the one list of RTL files and of the top bench's files.
design_value = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])); \
	[value := value[int(key) if key.isdigit() else key] for key in sys.argv[2:]]; \
	print(" ".join(value) if isinstance(value, list) else value)' $(1) $(2))

RTL_rast_slice := $(call design_value,designs/rast_slice.json,files)
RTL_rast_top := $(call design_value,designs/rast_top.json,files)
BENCH_FILES := $(call design_value,designs/rast_top.json,bench files)
BENCH_PERIOD_NS := $(call design_value,designs/rast_top.json,clocks 0 period_ns)

CONSTRAINTS_rast_slice := constraints/rast_slice.func.sdc
CONSTRAINTS_rast_top := constraints/rast_top.func.sdc

# The top is built around the slice as a black box, with the slice's slow view, which flow/flow.mk makes first.
# The top's storage loads through clock gates, which take about a sixth of its area off the
# channels around the head. Port registers keep their load multiplexers, so that every register
# of a port is clocked alike and the ready inputs reach only their own enables.
SYNTH_OPTIONS_rast_top := blackbox=rast_slice clock_gating=1 \
	clock_gate_except=u_gather.fab_* clock_gate_except=u_feeder.fab_* clock_gate_except=u_ring_node.ring_out_*
SYNTH_LIB_rast_top := $(BUILD)/rast_slice/views/rast_slice_ss.lib

# Placed layouts for the early check; the flow may name its own.
PLACED_DEF_rast_slice ?= $(BUILD)/rast_slice/place/rast_slice.def
PLACED_DEF_rast_top ?= $(BUILD)/rast_top/place/rast_top.def

include tools/tools.mk
-include flow/flow.mk
include scripts/checks.mk

# SYNTHESIS
.PHONY: synth synth-rast_slice synth-rast_top
synth: synth-rast_slice synth-rast_top
synth-rast_slice: $(BUILD)/rast_slice/synth/rast_slice.v
synth-rast_top: $(BUILD)/rast_top/synth/rast_top.v

# BENCH
# Every bench run in the simulator's Verilator mode, as sign-off runs them: once at the design's own
# PIXELS_PER_CLOCK and once more at the other value that the slice is built at.
BENCH_DIR := $(BUILD)/bench
BENCH_OTHER_DIR := $(BUILD)/bench-ppc4
BENCH_OTHER_DEFINES := RAST_PIXELS_PER_CLOCK=4
BENCH_MODELS := $(filter-out $(BENCH_FILES),$(wildcard tb/macros/*.sv tb/cells/*.sv))
BENCH_PLUSARGS := python3 -c 'import json; [print(r) for r in json.load(open("designs/rast_top.json"))["bench"]["plusargs"]]'

# The slice's own bench drives its ports with credit patterns that the top never gives.
SLICE_BENCH_DIR := $(BUILD)/bench-rast_slice
SLICE_BENCH_OTHER_DIR := $(BUILD)/bench-rast_slice-ppc4
SLICE_BENCH_FILES := tb/rast_tb_pkg.sv tb/rast_tb_shader.sv tb/rast_slice_tb.sv
SLICE_BENCH_PLUSARGS := printf '%s\n' +seed=1 +seed=2

# A bench is rebuilt when the hash of its inputs and defines changes: FOLDER, DEFINES, TOP, FILES
define bench_rules
$(1)/inputs.sha256: FORCE
	@mkdir -p $$(dir $$@)
	@{ $(SIM_TOOL) --version; echo '$(2)'; sha256sum tools/tools.mk $(4); } \
		| sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/obj/V$(3): $(1)/inputs.sha256
	rm -rf $(1)/obj
	$(SIM_VERILATE) $(addprefix $(SIM_DEFINE),$(2)) --top-module $(3) -Mdir $(1)/obj \
		$(4) > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

TOP_BENCH_SOURCES := $(RTL_rast_top) $(BENCH_MODELS) $(BENCH_FILES)
SLICE_BENCH_SOURCES := $(RTL_rast_slice) $(BENCH_MODELS) $(SLICE_BENCH_FILES)

$(eval $(call bench_rules,$(BENCH_DIR),,rast_tb,$(TOP_BENCH_SOURCES)))
$(eval $(call bench_rules,$(BENCH_OTHER_DIR),$(BENCH_OTHER_DEFINES),rast_tb,$(TOP_BENCH_SOURCES)))
$(eval $(call bench_rules,$(SLICE_BENCH_DIR),,rast_slice_tb,$(SLICE_BENCH_SOURCES)))
$(eval $(call bench_rules,$(SLICE_BENCH_OTHER_DIR),$(BENCH_OTHER_DEFINES),rast_slice_tb,$(SLICE_BENCH_SOURCES)))

# Runs of one bench: FOLDER, LABEL, PROGRAM, COMMAND THAT LISTS THE RUNS
bench_runs = \
	while read -r run; do \
		name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
		$(1)/obj/$(3) $$run +period_ns=$(BENCH_PERIOD_NS) > $(1)/$$name.log 2>&1; \
		if [ "$$(grep -v '^- ' $(1)/$$name.log | tail -1)" = "BENCH PASS" ] \
			&& ! grep -q 'BENCH FAIL' $(1)/$$name.log; then \
			echo "$(2) $$name: pass"; \
		else \
			echo "$(2) $$name: FAIL ($(1)/$$name.log)"; status=1; \
		fi; \
	done < <($(4))

slice_bench_runs = \
	$(call bench_runs,$(SLICE_BENCH_DIR),slice bench,Vrast_slice_tb,$(SLICE_BENCH_PLUSARGS)); \
	$(call bench_runs,$(SLICE_BENCH_OTHER_DIR),slice bench ($(BENCH_OTHER_DEFINES)),Vrast_slice_tb,$(SLICE_BENCH_PLUSARGS))

.PHONY: bench bench-rast_slice
bench: $(BENCH_DIR)/obj/Vrast_tb $(BENCH_OTHER_DIR)/obj/Vrast_tb \
		$(SLICE_BENCH_DIR)/obj/Vrast_slice_tb $(SLICE_BENCH_OTHER_DIR)/obj/Vrast_slice_tb
	@status=0; \
	$(call bench_runs,$(BENCH_DIR),bench,Vrast_tb,$(BENCH_PLUSARGS)); \
	$(call bench_runs,$(BENCH_OTHER_DIR),bench ($(BENCH_OTHER_DEFINES)),Vrast_tb,$(BENCH_PLUSARGS)); \
	$(slice_bench_runs); \
	exit $$status

bench-rast_slice: $(SLICE_BENCH_DIR)/obj/Vrast_slice_tb $(SLICE_BENCH_OTHER_DIR)/obj/Vrast_slice_tb
	@status=0; \
	$(slice_bench_runs); \
	exit $$status

# EQUIVALENCE
# The synthesized netlist by default; the flow may name its last netlist, with scan.
EQUIV_NETLIST_rast_slice ?= $(BUILD)/rast_slice/synth/rast_slice.v
EQUIV_NETLIST_rast_top ?= $(BUILD)/rast_top/synth/rast_top.v

.PHONY: equiv $(addprefix equiv-,$(LEVELS))
equiv: $(addprefix equiv-,$(LEVELS)) equiv-bad

# The proof must refuse the routed slice with one clock gate on another gate's enable, which
# the fold of alike clock gates then groups with that other gate's copies.
.PHONY: equiv-bad
equiv-bad: $(EQUIV_NETLIST_rast_slice)
	@mkdir -p $(BUILD)/checks/equiv_bad
	python3 scripts/bad_clock_gate.py $< $(BUILD)/checks/equiv_bad/rast_slice.v
	@if $(EQUIV_CHECK) rast_slice $(BUILD)/checks/equiv_bad/rast_slice.v $(BUILD)/checks/equiv_bad/proof $(EQUIV_SCAN_rast_slice) \
			> $(BUILD)/checks/equiv_bad/proof.log 2>&1; then \
		cat $(BUILD)/checks/equiv_bad/proof.log; echo "equivalence proof passed the bad case"; exit 1; \
	fi
	@tail -3 $(BUILD)/checks/equiv_bad/proof.log
	@echo "equivalence proof refused the bad case, as it should"
# A level whose proof is a known miss, listed in signoff/pending as LEVEL-equiv, prints it as open.
$(addprefix equiv-,$(LEVELS)): equiv-%: $$(EQUIV_NETLIST_$$*)
	@if $(EQUIV_CHECK) $* $(EQUIV_NETLIST_$*) $(BUILD)/$*/equiv $(EQUIV_SCAN_$*); then \
		echo "pass  $*-equiv"; \
	elif grep -q '^$*-equiv ' signoff/pending; then \
		echo "open  $*-equiv (listed in signoff/pending)"; \
	else \
		echo "FAIL  $*-equiv"; exit 1; \
	fi

# SIGN-OFF
# Lock, design, bench, mutants and coverage at both levels, each into its own folder.
.PHONY: signoff-quick signoff-quick-rast_slice signoff-quick-rast_top
signoff-quick: signoff-quick-rast_slice signoff-quick-rast_top
$(addprefix signoff-quick-,$(LEVELS)): signoff-quick-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/$*.quick

# Constraints and taps on the placed layout, or on the netlist before placement exists.
.PHONY: early early-rast_slice early-rast_top
early: early-rast_slice early-rast_top
$(addprefix early-,$(LEVELS)): early-%: $(BUILD)/$$*/synth/$$*.v
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) \
		--early $(if $(wildcard $(PLACED_DEF_$*)),$(PLACED_DEF_$*),$(BUILD)/$*/synth/$*.v)

# The whole sign-off: both levels built to GDS, the command on the slice and then on the top, and
# the project's own checks of the targets that the command does not measure. Each step runs even
# if one before it failed, and the summary line counts them. A step that passes with listed misses
# (open items, or SIGNOFF OPEN) is counted as open, and the summary names it.
SIGNOFF_BUILD := final-rast_slice views-rast_slice final-rast_top
SIGNOFF_SCRIPTS := layout-checks-rast_slice layout-checks-rast_top layout-checks-bad floorplan-check \
	scan-shift four-state flat-timing ir-split ir-split-bad track-budget metal-space short-edge

.PHONY: signoff signoff-rast_slice signoff-rast_top
signoff-rast_slice signoff-rast_top: signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES)

signoff:
	@$(MAKE) --no-print-directory $(SIGNOFF_BUILD) || { echo "signoff: the build failed"; exit 1; }
	@mkdir -p $(BUILD)/signoff_steps; \
	passed=0; failed=0; opened=""; \
	for step in signoff-rast_slice signoff-rast_top $(SIGNOFF_SCRIPTS); do \
		echo "=== $$step"; \
		$(MAKE) --no-print-directory $$step 2>&1 | tee $(BUILD)/signoff_steps/$$step.log; \
		if [ $${PIPESTATUS[0]} -ne 0 ]; then \
			failed=$$((failed + 1)); echo "=== $$step: FAIL"; \
		elif grep -qE '^(open  |SIGNOFF OPEN)' $(BUILD)/signoff_steps/$$step.log; then \
			passed=$$((passed + 1)); opened="$$opened $$step"; echo "=== $$step: pass with open items"; \
		else \
			passed=$$((passed + 1)); echo "=== $$step: pass"; \
		fi; \
	done; \
	echo "$$passed passed ($$(echo $$opened | wc -w) of them with open items:$${opened:- none}), $$failed failed"; \
	test $$failed -eq 0

# FLOW SLACK
# Negative slack or router violations of the last stage that the flow ran fail unless signoff/pending lists them.
# The fast corner is timed on the final layout alone, and its report is read at every level.
SLACK_REPORT_rast_slice ?= $(BUILD)/rast_slice/flow/reports/12_final_timing_ss.rpt
SLACK_FAST_REPORT_rast_slice ?= $(BUILD)/rast_slice/flow/reports/12_final_timing_ff.rpt
SLACK_DRC_rast_slice ?= $(BUILD)/rast_slice/flow/reports/final_drc.rpt
SLACK_REPORT_rast_top ?= $(BUILD)/rast_top/flow/reports/6_repair_timing_ss.rpt
SLACK_FAST_REPORT_rast_top ?= $(BUILD)/rast_top/flow/reports/12_final_timing_ff.rpt

.PHONY: slack-rast_slice slack-rast_top slack-bad slack-ff-bad
$(addprefix slack-,$(LEVELS)): slack-%:
	python3 scripts/check_slack.py --pending signoff/pending --level $* --report $(SLACK_REPORT_$*) \
		--fast-report $(SLACK_FAST_REPORT_$*) $(if $(SLACK_DRC_$*),--drc $(SLACK_DRC_$*))

# The check must refuse a report with negative slack that nothing lists.
slack-bad:
	@: > $(BUILD)/no_pending
	@if python3 scripts/check_slack.py --pending $(BUILD)/no_pending --level rast_slice \
		--report tests/cases/slack_bad.rpt --fast-report tests/cases/slack_bad_ff.rpt > $(BUILD)/slack_bad.log; then \
		cat $(BUILD)/slack_bad.log; echo "slack check passed a bad report"; exit 1; fi
	@grep '^FAIL' $(BUILD)/slack_bad.log
	@grep -q '^FAIL  rast_slice-flow-setup ' $(BUILD)/slack_bad.log
	@echo "slack check refused the bad report, as it should"

# With the setup miss at SS listed, the hold miss at FF alone must still be refused.
slack-ff-bad:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_slack.py --pending tests/cases/slack_ff_pending --level rast_slice \
		--report tests/cases/slack_bad.rpt --fast-report tests/cases/slack_bad_ff.rpt > $(BUILD)/slack_ff_bad.log; then \
		cat $(BUILD)/slack_ff_bad.log; echo "slack check passed a hold miss at FF that nothing lists"; exit 1; fi
	@cat $(BUILD)/slack_ff_bad.log
	@test "$$(grep -c '^FAIL' $(BUILD)/slack_ff_bad.log)" -eq 1 && grep -q '^FAIL  rast_slice-flow-hold_at_FF ' $(BUILD)/slack_ff_bad.log
	@echo "slack check refused the unlisted hold miss at FF, as it should"


# CONTINUOUS INTEGRATION
# The quick sign-off runs of both levels need no layout, so they run beside the flow and are
# counted at the end. Each step runs whatever failed before it, and the summary line counts them.
CI_BACKGROUND = signoff-quick-rast_slice signoff-quick-rast_top
CI_STEPS = synth-rast_slice synth-rast_top \
	$(FLOW_CI_STEPS) slack-rast_slice slack-rast_top slack-bad slack-ff-bad layout-checks-bad ir-split-bad scan-shift-rast_slice scan-shift-bad \
	four-state equiv-rast_slice equiv-rast_top early-rast_slice early-rast_top $(FLOORPLAN_CHECK_STEP) \
	track-budget-rast_top track-budget-bad metal-space-bad metal-space-rast_slice short-edge-bad short-edge-rast_slice

.PHONY: check ci
check ci:
	@mkdir -p $(BUILD)/ci; \
	passed=0; failed=0; pids=""; \
	for step in $(CI_BACKGROUND); do \
		$(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1 & pids="$$pids $$!"; \
		echo "=== $$step: started beside the flow ($(BUILD)/ci/$$step.log)"; \
	done; \
	for step in $(CI_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); echo "=== $$step: pass"; \
		else \
			failed=$$((failed + 1)); echo "=== $$step: FAIL"; \
		fi; \
	done; \
	set -- $$pids; \
	for step in $(CI_BACKGROUND); do \
		echo "=== $$step"; \
		if wait $$1; then \
			cat $(BUILD)/ci/$$step.log; passed=$$((passed + 1)); echo "=== $$step: pass"; \
		else \
			cat $(BUILD)/ci/$$step.log; failed=$$((failed + 1)); echo "=== $$step: FAIL"; \
		fi; \
		shift; \
	done; \
	$(if $(FLOW_CI_STEPS),,failed=$$((failed + 1)); echo "=== flow: FAIL (flow/flow.mk gives no steps)";) \
	$(if $(FLOORPLAN_CHECK_STEP),,failed=$$((failed + 1)); echo "=== floorplan check: FAIL (flow/flow.mk gives no step)";) \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# MODEL CHECKING
ifneq ($(wildcard murphi/model.mk),)
include murphi/model.mk
else
.PHONY: model
model:
	@echo "model: murphi/model.mk is missing" >&2
	@exit 1
endif

# B0 STEPPING
include eco/eco.mk

# HAND-OFF
include flow/handoff.mk
