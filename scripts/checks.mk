# OWN CHECKS
CHECKS_DIR := $(BUILD)/checks
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := $(wildcard tb/macros/*.sv)

# SCAN SHIFT
# Every chain of a routed netlist is shifted at 100 MHz with scan_en at 1. The top's chains run
# through the slices, as netlists, or as scan models with SCAN_BLOCK_MODEL=1.
SCAN_NETLIST_rast_slice ?= $(BUILD)/rast_slice/final/rast_slice.v
SCAN_NETLIST_rast_top ?= $(BUILD)/rast_top/final/rast_top.v
SCAN_CHAINS_rast_slice ?= $(BUILD)/rast_slice/flow/scan_chains.txt
SCAN_CHAINS_rast_top ?= $(BUILD)/rast_top/flow/scan_chains.txt
SCAN_BLOCKS_rast_slice :=
SCAN_BLOCKS_rast_top := --block rast_slice:$(SCAN_CHAINS_rast_slice):$(SCAN_NETLIST_rast_slice) \
	$(if $(SCAN_BLOCK_MODEL),--block-model)

# The final netlist is written with the final DEF, which is the target that the flow names.
SCAN_DEPS_rast_slice ?= $(BUILD)/rast_slice/final/rast_slice.def
SCAN_DEPS_rast_top ?= $(BUILD)/rast_top/final/rast_top.def $(SCAN_DEPS_rast_slice)

scan_shift = python3 scripts/scan_shift.py $(1) --netlist $(2) --chains $(SCAN_CHAINS_$(1)) $(SCAN_BLOCKS_$(1)) \
	--cells $(CELL_MODELS) --models $(MACRO_MODELS) --sim '$(SIM_NETLIST_LIST)' --work $(3)

.PHONY: scan-shift $(addprefix scan-shift-,$(LEVELS)) scan-shift-bad
scan-shift: $(addprefix scan-shift-,$(LEVELS)) scan-shift-bad

$(addprefix scan-shift-,$(LEVELS)): scan-shift-%: $$(SCAN_DEPS_$$*)
	$(call scan_shift,$*,$(SCAN_NETLIST_$*),$(CHECKS_DIR)/scan_$*)

# The bad case swaps the scan inputs of the first two flops that the netlist lists, so the check is
# seen to catch a broken chain.
SCAN_BAD_DIR := $(CHECKS_DIR)/scan_bad

scan-shift-bad: $(SCAN_DEPS_rast_slice)
	@mkdir -p $(SCAN_BAD_DIR)
	@nets=($$(grep -m2 -oE '\.SI\((_[0-9]+_|net[0-9]+)\)' $(SCAN_NETLIST_rast_slice) | sed -E 's/\.SI\((.*)\)/\1/')); \
	test $${#nets[@]} -eq 2 || { echo "scan-shift-bad: two scan inputs not found"; exit 1; }; \
	sed -E "s/\.SI\($${nets[0]}\)/.SI(SWAPPED)/; s/\.SI\($${nets[1]}\)/.SI($${nets[0]})/; s/\.SI\(SWAPPED\)/.SI($${nets[1]})/" \
		$(SCAN_NETLIST_rast_slice) > $(SCAN_BAD_DIR)/rast_slice.v; \
	echo "scan inputs on $${nets[0]} and $${nets[1]} swapped"
	@if $(call scan_shift,rast_slice,$(SCAN_BAD_DIR)/rast_slice.v,$(SCAN_BAD_DIR)/run) > $(SCAN_BAD_DIR)/check.log 2>&1; then \
		cat $(SCAN_BAD_DIR)/check.log; echo "scan shift passed the broken netlist"; exit 1; \
	fi
	@grep -E '^(FAIL|scan shift)' $(SCAN_BAD_DIR)/check.log
	@grep -q '^FAIL  chain' $(SCAN_BAD_DIR)/check.log
	@echo "scan shift rejects the broken netlist"

# FOUR-STATE
# The bench's reset runs in four states, with a monitor on every valid, ready, credit, req and last
# output of the top and of each slice. The slice also runs as its synthesized netlist in the RTL top.
FOUR_STATE_RUNS := '+test=reset' '+test=reset_sweep'
FOUR_STATE_BENCH := $(BENCH_FILES)
FOUR_STATE_MODELS := $(MACRO_MODELS) $(wildcard tb/cells/*.sv)
FOUR_STATE_NETLIST_rast_slice ?= $(BUILD)/rast_slice/synth/rast_slice.v
# Modules that the top shares with the slice stay in, since the slice netlist defines only rast_slice.
RTL_TOP_ONLY := $(filter-out $(filter-out rtl/rast_pkg.sv rtl/rast_clock_gate.sv,$(RTL_rast_slice)),$(RTL_rast_top))

four_state = python3 scripts/four_state.py --name $(1) --bench $(FOUR_STATE_BENCH) --models $(FOUR_STATE_MODELS) \
	$(foreach run,$(FOUR_STATE_RUNS),--run $(run)) --work $(CHECKS_DIR)/$(1)

.PHONY: four-state four-state-rtl four-state-rast_slice four-state-bad
four-state: four-state-rtl four-state-rast_slice four-state-bad

four-state-rtl:
	$(call four_state,four_state_rtl) --rtl $(RTL_rast_top) --sim '$(SIM_LIST)'

four-state-rast_slice: $(FOUR_STATE_NETLIST_rast_slice)
	$(call four_state,four_state_rast_slice) --rtl $(RTL_TOP_ONLY) --netlist $(FOUR_STATE_NETLIST_rast_slice) \
		--cells $(CELL_MODELS) --sim '$(SIM_NETLIST_LIST)'

# The bad case is the RTL with the reset of fab_wvalid taken out, so the check is seen to catch a
# control flop that starts unknown.
FOUR_STATE_BAD_DIR := $(CHECKS_DIR)/four_state_bad

four-state-bad:
	@rm -rf $(FOUR_STATE_BAD_DIR)/rtl && mkdir -p $(FOUR_STATE_BAD_DIR)/rtl
	@cp $(RTL_rast_top) $(FOUR_STATE_BAD_DIR)/rtl/
	@sed -i "/^ *fab_wvalid <= 1'b0;/d" $(FOUR_STATE_BAD_DIR)/rtl/rast_gather_head.sv
	@! diff -q rtl/rast_gather_head.sv $(FOUR_STATE_BAD_DIR)/rtl/rast_gather_head.sv > /dev/null \
		|| { echo "four-state-bad: the reset of fab_wvalid was not found"; exit 1; }
	@if $(call four_state,four_state_bad) --rtl $(addprefix $(FOUR_STATE_BAD_DIR)/,$(RTL_rast_top)) \
			--sim '$(SIM_LIST)' > $(FOUR_STATE_BAD_DIR)/check.log 2>&1; then \
		cat $(FOUR_STATE_BAD_DIR)/check.log; echo "four-state check passed the RTL without the reset"; exit 1; \
	fi
	@grep -E '^(FAIL|four-state)' $(FOUR_STATE_BAD_DIR)/check.log
	@grep -q '^FAIL .*fab_wvalid' $(FOUR_STATE_BAD_DIR)/check.log
	@echo "four-state check rejects the RTL without the reset of fab_wvalid"

# FLAT TIMING
# The top's routed netlist with all eight slice netlists and their extracted wires, one corner
# and mode a session, against the same constraints as the top's own timing on the slice views.
FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_RUNS := func-SS func-FF shift-SS shift-FF
FLAT_DEPS := $(BUILD)/rast_top/final/rast_top.spef $(BUILD)/rast_slice/final/rast_slice.spef \
	scripts/flat_timing.tcl
flat_timing = $(call flow_env,rast_top) FLOW_SDC=$(2) FLOW_MODE=$(3) FLOW_CORNER=$(4) FLOW_FLAT_REPORT=$(1) \
	FLOW_SLICE_NETLIST=$(BUILD)/rast_slice/final/rast_slice.v FLOW_SLICE_SPEF=$(BUILD)/rast_slice/final/rast_slice.spef \
	$(PNR) scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-bad $(addprefix flat-timing-,$(FLAT_RUNS))
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS)) flat-timing-bad

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%: $(FLAT_DEPS)
	@mkdir -p $(FLAT_DIR)
	$(call flat_timing,$(FLAT_DIR)/$*.rpt,constraints/rast_top.$(word 1,$(subst -, ,$*)).sdc,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) \
		> $(FLAT_DIR)/$*.log 2>&1; status=$$?; grep -E '^(pass|open|FAIL|      |flat timing)' $(FLAT_DIR)/$*.log; exit $$status

# The bad case runs the functional constraints with the clock at 500 ps, so the check is seen to
# fail on setup. A second run takes limits just above the nominal skew and insertion of the first,
# and must fail both, since they are judged with OCV.
flat-timing-bad: $(FLAT_DEPS)
	@mkdir -p $(FLAT_DIR)
	sed -E 's/^(create_clock .*-period )709\b/\1500/' constraints/rast_top.func.sdc > $(FLAT_DIR)/bad.sdc
	@! cmp -s constraints/rast_top.func.sdc $(FLAT_DIR)/bad.sdc || { echo "flat-timing-bad: clock period not found"; exit 1; }
	@: > $(FLAT_DIR)/no_pending
	@if FLOW_PENDING=$(FLAT_DIR)/no_pending $(call flat_timing,$(FLAT_DIR)/bad.rpt,$(FLAT_DIR)/bad.sdc,func,SS) > $(FLAT_DIR)/bad.log 2>&1; then \
		echo "flat timing passed a 500 ps clock"; exit 1; fi
	@grep -q '^FAIL  setup' $(FLAT_DIR)/bad.log || { tail -5 $(FLAT_DIR)/bad.log; exit 1; }
	@echo "flat timing rejects the 500 ps clock"
	@if FLOW_PENDING=$(FLAT_DIR)/no_pending FLOW_FLAT_LIMITS=tests/cases/flat_limits_edge.tcl FLOW_EDGE_FIGURES=$(FLAT_DIR)/bad.log \
			$(call flat_timing,$(FLAT_DIR)/edge.rpt,constraints/rast_top.func.sdc,func,SS) > $(FLAT_DIR)/edge.log 2>&1; then \
		echo "flat timing passed limits at its nominal figures"; exit 1; fi
	@awk '/^(pass|open|FAIL) / {shown = /^FAIL  (skew across the hierarchy|insertion delay)$$/} shown && /^(FAIL|      )/' $(FLAT_DIR)/edge.log
	@grep -q '^FAIL  skew across the hierarchy$$' $(FLAT_DIR)/edge.log && grep -q '^FAIL  insertion delay$$' $(FLAT_DIR)/edge.log \
		|| { tail -5 $(FLAT_DIR)/edge.log; echo "flat-timing-bad: skew or insertion passed at its nominal figure"; exit 1; }
	@echo "flat timing rejects skew and insertion with OCV over limits at their nominal figures"

# LAYOUT CHECK AT THE NOMINAL FIGURES
# The slice's layout check runs once with its own limits and again with limits just above its
# nominal skew and insertion and exactly at its hold buffer share, taken from the first log. The
# second must fail all three, since skew and insertion are judged with OCV and the share must stay
# under its limit. It runs with the layout check's bad case. The first run fails on the slice's
# own misses, so only its log is used.
LAYOUT_EDGE_DIR := $(CHECKS_DIR)/layout_edge
LAYOUT_EDGE_TARGETS := flip-flop_skew_at_SS insertion_delay_at_SS hold_buffers

.PHONY: layout-checks-edge-bad
layout-checks-bad: layout-checks-edge-bad

layout-checks-edge-bad: $(BUILD)/rast_slice/flow/12_final.odb scripts/check_layout.tcl tests/cases/layout_limits_edge.tcl
	@mkdir -p $(LAYOUT_EDGE_DIR)
	@: > $(LAYOUT_EDGE_DIR)/no_pending
	@$(call flow_env,rast_slice) FLOW_PENDING=$(LAYOUT_EDGE_DIR)/no_pending $(PNR) scripts/check_layout.tcl \
		> $(LAYOUT_EDGE_DIR)/figures.log 2>&1 || true
	@if $(call flow_env,rast_slice) FLOW_LAYOUT_LIMITS=tests/cases/layout_limits_edge.tcl FLOW_PENDING=$(LAYOUT_EDGE_DIR)/no_pending \
			FLOW_EDGE_FIGURES=$(LAYOUT_EDGE_DIR)/figures.log $(PNR) scripts/check_layout.tcl > $(LAYOUT_EDGE_DIR)/edge.log 2>&1; then \
		echo "layout check passed limits at its nominal figures"; exit 1; \
	fi
	@awk '/^(pass|open|FAIL|n\/a) / {shown = /^FAIL  (flip-flop skew at SS|insertion delay at SS|hold buffers)$$/} shown && /^(FAIL|      )/' \
		$(LAYOUT_EDGE_DIR)/edge.log
	@for target in $(LAYOUT_EDGE_TARGETS); do \
		grep -q "^FAIL  $$(echo $$target | tr _ ' ')$$" $(LAYOUT_EDGE_DIR)/edge.log \
			|| { tail -5 $(LAYOUT_EDGE_DIR)/edge.log; echo "layout-checks-edge-bad: no failure of $$target"; exit 1; }; \
	done
	@echo "layout check fails skew and insertion with OCV, and a hold buffer share at its limit"

# IR DROP SPLIT
# Each level's static drop from its whole sign-off run, against its share of the block's limit.
IR_REPORT_rast_slice ?= $(BUILD)/signoff/rast_slice/report.json
IR_REPORT_rast_top ?= $(BUILD)/signoff/rast_top/report.json

.PHONY: ir-split ir-split-bad
ir-split:
	python3 scripts/check_ir_split.py --rast_slice $(IR_REPORT_rast_slice) --rast_top $(IR_REPORT_rast_top) --pending signoff/pending

# The bad case is a top report whose drop is over the top's share, so the check is seen to fail.
ir-split-bad:
	@mkdir -p $(CHECKS_DIR)
	@if python3 scripts/check_ir_split.py --rast_slice $(IR_REPORT_rast_slice) --rast_top tests/cases/ir_top_bad.json \
			> $(CHECKS_DIR)/ir_split_bad.log 2>&1; then \
		cat $(CHECKS_DIR)/ir_split_bad.log; echo "ir split passed the bad report"; exit 1; \
	fi
	@grep -q '^FAIL  rast_top drop' $(CHECKS_DIR)/ir_split_bad.log || { cat $(CHECKS_DIR)/ir_split_bad.log; exit 1; }
	@echo "ir split rejects the top report over its share"

# TRACK BUDGET
# Nets that run along each channel of the placed top against the tracks that cross each cut.
TRACK_TECH_LEF := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef
TRACK_DEF_rast_top ?= $(PLACED_DEF_rast_top)
TRACK_BLOCKS_rast_top ?= $(SLICE_LEF)
track_budget = python3 scripts/check_tracks.py --tech-lef $(TRACK_TECH_LEF) --def $(1) $(foreach lef,$(2),--block-lef $(lef))

$(BUILD)/rast_top/flow/6_repair.def: $(BUILD)/rast_top/flow/6_repair.odb ;

.PHONY: track-budget track-budget-rast_top track-budget-bad
track-budget: track-budget-rast_top track-budget-bad

track-budget-rast_top: $(TRACK_DEF_rast_top) $(TRACK_BLOCKS_rast_top)
	$(call track_budget,$(TRACK_DEF_rast_top),$(TRACK_BLOCKS_rast_top)) --pending signoff/pending

# The case generator places eight slice-sized blocks with their pin registers either in front of
# the pins or at the head. The check must pass the first and fail the spine of the second.
TRACK_CASE_DIR := $(CHECKS_DIR)/track_case

track-budget-bad:
	@python3 tests/cases/track_budget_case.py front $(TRACK_CASE_DIR)/front
	@python3 tests/cases/track_budget_case.py head $(TRACK_CASE_DIR)/head
	@$(call track_budget,$(TRACK_CASE_DIR)/front/top.def,$(TRACK_CASE_DIR)/front/block.lef) > $(TRACK_CASE_DIR)/front.log 2>&1 \
		|| { cat $(TRACK_CASE_DIR)/front.log; echo "track budget failed the registers in front of their pins"; exit 1; }
	@if $(call track_budget,$(TRACK_CASE_DIR)/head/top.def,$(TRACK_CASE_DIR)/head/block.lef) > $(TRACK_CASE_DIR)/head.log 2>&1; then \
		cat $(TRACK_CASE_DIR)/head.log; echo "track budget passed the pin registers at the head"; exit 1; \
	fi
	@grep -E '^(spine .* over|FAIL)' $(TRACK_CASE_DIR)/head.log
	@grep -q '^FAIL  track budget: ' $(TRACK_CASE_DIR)/head.log
	@! grep ' over$$' $(TRACK_CASE_DIR)/head.log | grep -qv '^spine '
	@echo "track budget passes the pin registers in front of their pins and rejects them at the head"

# METAL SPACING
# Two KLayout decks on the whole die of each level's and stepping's final GDS, with the slices'
# layout in the top's: every gap under each routing metal's smallest spacing (metal-space,
# scripts/metal_space.drc), and every gap under the M2 and M3 spacing rules for the lengths of the
# two edges (short-edge, scripts/short_edge_space.drc). Sign-off runs both decks as its own rules
# too; these targets give a figure for each metal or rule, held against signoff/pending.
METAL_SPACE_NAMES := rast_slice rast_slice-b0 rast_top rast_top-b0
METAL_SPACE_THREADS := 4
METAL_SPACE_DIR := $(CHECKS_DIR)/metal_space
SHORT_EDGE_DIR := $(CHECKS_DIR)/short_edge
metal_space_cell = $(patsubst %-b0,%,$(1))
# deck, GDS, top cell, report, log
metal_space_run = klayout -b -r $(1) -rd input=$(2) -rd top_cell=$(3) -rd report=$(abspath $(4)) \
	-rd threads=$(METAL_SPACE_THREADS) > $(5) 2>&1 || { tail -20 $(5); exit 1; }

# target, folder, deck, checker's deck name, level
define metal_space_rules
$(2)/$(5)/report.lyrdb: $(BUILD)/$(5)/final/$(call metal_space_cell,$(5)).gds $(3)
	@mkdir -p $$(dir $$@)
	$$(call metal_space_run,$(3),$$<,$(call metal_space_cell,$(5)),$$@,$(2)/$(5)/klayout.log)

.PHONY: $(1)-$(5)
$(1)-$(5): $(2)/$(5)/report.lyrdb
	python3 scripts/check_metal_space.py --deck $(4) --level $(5) --top-cell $(call metal_space_cell,$(5)) \
		--report $$< --log $(2)/$(5)/klayout.log --pending signoff/pending
endef

$(foreach name,$(METAL_SPACE_NAMES),$(eval $(call metal_space_rules,metal-space,$(METAL_SPACE_DIR),scripts/metal_space.drc,floor,$(name))))
$(foreach name,$(METAL_SPACE_NAMES),$(eval $(call metal_space_rules,short-edge,$(SHORT_EDGE_DIR),scripts/short_edge_space.drc,short_edge,$(name))))

.PHONY: metal-space metal-space-bad short-edge short-edge-bad
metal-space: $(addprefix metal-space-,$(METAL_SPACE_NAMES)) metal-space-bad
short-edge: $(addprefix short-edge-,$(METAL_SPACE_NAMES)) short-edge-bad

# The floor's bad case has two M3 gaps of 12 nm, one between long edges and one at a wire's 18 nm
# end, beside two wires exactly 18 nm apart, and on M4 a port's pin shape on the pins' datatype,
# with no drawn metal under it, 20 nm from a wire, beside a pin shape lying on a wire. The check
# must fail on the two M3 gaps and the M4 gap, and on nothing else.
METAL_SPACE_BAD_DIR := $(METAL_SPACE_DIR)/bad

metal-space-bad:
	@rm -rf $(METAL_SPACE_BAD_DIR) && mkdir -p $(METAL_SPACE_BAD_DIR)
	@: > $(METAL_SPACE_BAD_DIR)/no_pending
	@$(PYTHON_EXE) tests/cases/metal_space_case.py $(METAL_SPACE_BAD_DIR)/case.gds
	@$(call metal_space_run,scripts/metal_space.drc,$(METAL_SPACE_BAD_DIR)/case.gds,metal_space_bad,$(METAL_SPACE_BAD_DIR)/report.lyrdb,$(METAL_SPACE_BAD_DIR)/klayout.log)
	@if python3 scripts/check_metal_space.py --deck floor --level metal_space_bad --top-cell metal_space_bad \
			--report $(METAL_SPACE_BAD_DIR)/report.lyrdb --log $(METAL_SPACE_BAD_DIR)/klayout.log \
			--pending $(METAL_SPACE_BAD_DIR)/no_pending > $(METAL_SPACE_BAD_DIR)/check.log 2>&1; then \
		cat $(METAL_SPACE_BAD_DIR)/check.log; echo "metal spacing check passed the bad case"; exit 1; \
	fi
	@grep '^FAIL' $(METAL_SPACE_BAD_DIR)/check.log
	@grep -q '^FAIL  metal_space_bad-metal_space-M3 2 gaps, ' $(METAL_SPACE_BAD_DIR)/check.log \
		&& grep -q '^FAIL  metal_space_bad-metal_space-M4 1 gaps, ' $(METAL_SPACE_BAD_DIR)/check.log \
		&& test "$$(grep -c '^FAIL' $(METAL_SPACE_BAD_DIR)/check.log)" -eq 2 \
		|| { cat $(METAL_SPACE_BAD_DIR)/check.log; echo "metal-space-bad: not exactly the two M3 gaps and the M4 pin gap"; exit 1; }
	@echo "metal spacing check fails the two M3 gaps and the M4 pin shape's gap of the bad case, and passes the wires 18 nm apart and the pin on a wire"

# The short edge bad case (tests/cases/short_edge_case.py) has one gap in each of M2.S.1, M2.S.2,
# M2.S.4, M3.S.2, M3.S.3, M3.S.4 and M3.S.5, the M2.S.2 gap at the end of a port's pin shape with no
# drawn metal under it, beside shapes that meet the rules, a supply grid's via pad 21 nm from a wire
# and a pin shape lying on a wire's end. The check must fail on those seven rules, once each, and
# on nothing else.
SHORT_EDGE_BAD_DIR := $(SHORT_EDGE_DIR)/bad
SHORT_EDGE_BAD_RULES := M2.S.1 M2.S.2 M2.S.4 M3.S.2 M3.S.3 M3.S.4 M3.S.5

short-edge-bad:
	@rm -rf $(SHORT_EDGE_BAD_DIR) && mkdir -p $(SHORT_EDGE_BAD_DIR)
	@: > $(SHORT_EDGE_BAD_DIR)/no_pending
	@$(PYTHON_EXE) tests/cases/short_edge_case.py $(SHORT_EDGE_BAD_DIR)/case.gds
	@$(call metal_space_run,scripts/short_edge_space.drc,$(SHORT_EDGE_BAD_DIR)/case.gds,short_edge_bad,$(SHORT_EDGE_BAD_DIR)/report.lyrdb,$(SHORT_EDGE_BAD_DIR)/klayout.log)
	@if python3 scripts/check_metal_space.py --deck short_edge --level short_edge_bad --top-cell short_edge_bad \
			--report $(SHORT_EDGE_BAD_DIR)/report.lyrdb --log $(SHORT_EDGE_BAD_DIR)/klayout.log \
			--pending $(SHORT_EDGE_BAD_DIR)/no_pending > $(SHORT_EDGE_BAD_DIR)/check.log 2>&1; then \
		cat $(SHORT_EDGE_BAD_DIR)/check.log; echo "short edge check passed the bad case"; exit 1; \
	fi
	@grep '^FAIL' $(SHORT_EDGE_BAD_DIR)/check.log
	@test "$$(grep '^FAIL' $(SHORT_EDGE_BAD_DIR)/check.log | sed -n 's/^FAIL  short_edge_bad-short_edge-\(M[23]\.S\.[1-5]\) 1 gaps, .*/\1/p' | tr '\n' ' ')" \
		= "$(SHORT_EDGE_BAD_RULES) " && test "$$(grep -c '^FAIL' $(SHORT_EDGE_BAD_DIR)/check.log)" -eq 7 \
		|| { cat $(SHORT_EDGE_BAD_DIR)/check.log; echo "short-edge-bad: not exactly one gap in each of $(SHORT_EDGE_BAD_RULES)"; exit 1; }
	@echo "short edge check fails one gap in each of $(SHORT_EDGE_BAD_RULES), and passes the rest of the case"

