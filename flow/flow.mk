# PHYSICAL FLOW
# Each stage reads the database that the stage before it saved, and saves its own as .odb and .def.
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_CORNERS := ss ff tt
FLOW_CORNER_ss := SS
FLOW_CORNER_ff := FF
FLOW_CORNER_tt := TT

SLICE_VIEWS := $(BUILD)/rast_slice/views
SLICE_LEF := $(SLICE_VIEWS)/rast_slice.lef
SLICE_LIBS := $(foreach corner,$(FLOW_CORNERS),$(SLICE_VIEWS)/rast_slice_$(corner).lib)

# The top's synthesis reads the slice's slow view, so a build from a clean checkout makes the view
# first; otherwise the top's first netlist would be timed without the slice.
$(BUILD)/rast_top/synth/inputs.sha256: $(SLICE_VIEWS)/rast_slice_ss.lib

# The top reads the placed slice through its abstract and its timing views.
FLOW_BLOCKS_rast_slice :=
FLOW_BLOCKS_rast_top := $(SLICE_LEF) $(SLICE_LIBS)
FLOW_BLOCK_ENV_rast_slice :=
FLOW_BLOCK_ENV_rast_top := FLOW_BLOCK_LEF=$(SLICE_LEF) \
	$(foreach corner,$(FLOW_CORNERS),FLOW_BLOCK_LIB_$(FLOW_CORNER_$(corner))=$(SLICE_VIEWS)/rast_slice_$(corner).lib)

FLOW_SETTINGS_rast_slice := flow/common.tcl flow/rast_slice.tcl flow/rast_slice_regions.tcl
FLOW_SETTINGS_rast_top := flow/common.tcl flow/rast_top.tcl flow/rast_top_regions.tcl

flow_env = PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1)/flow \
	FLOW_NETLIST=$(BUILD)/$(1)/synth/$(1).v FLOW_SDC=$(CONSTRAINTS_$(1)) $(FLOW_BLOCK_ENV_$(1)) \
	FLOW_FINAL=$(BUILD)/$(1)/final

flow_run = $(call flow_env,$(1)) $(4) $(PNR) flow/$(2).tcl > $(BUILD)/$(1)/flow/$(3).log 2>&1 \
	|| { tail -20 $(BUILD)/$(1)/flow/$(3).log; exit 1; }

FLOW_IMAGE_RESOLUTION_rast_slice := 0.15
FLOW_IMAGE_RESOLUTION_rast_top := 0.6

PLACED_DEF_rast_slice := $(BUILD)/rast_slice/flow/6_repair.def
PLACED_DEF_rast_top := $(BUILD)/rast_top/flow/6_repair.def

# CONTENT STAMPS
# A fresh checkout gives every script a new date, so each stage depends on a stamp of its
# scripts' and settings' content, which is rewritten only when that content changes.
stamp = $(BUILD)/stamps/$(1).sha256

define stamp_rule
$$(call stamp,$(1)): FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define stamp_rules
$(eval $(call stamp_rule,$(1)-floorplan,flow/floorplan.tcl flow/floorplan.py flow/layout.py flow/common.tcl flow/$(1).tcl $(CONSTRAINTS_$(1))))
$(eval $(call stamp_rule,$(1)-power,flow/power.tcl flow/$(1).grid.tcl $(FLOW_SETTINGS_$(1))))
$(foreach script,scan_swap place scan_stitch repair timing resize cts groute droute eco finish,
$(eval $(call stamp_rule,$(1)-$(script),flow/$(script).tcl $(FLOW_SETTINGS_$(1)))))
$(eval $(call stamp_rule,$(1)-cts_repair,flow/cts_repair.tcl flow/clock_gates.tcl $(FLOW_SETTINGS_$(1))))
$(eval $(call stamp_rule,$(1)-final_timing,flow/final_timing.tcl flow/common.tcl))
$(eval $(call stamp_rule,$(1)-gds,flow/gds.py))
endef

$(foreach level,$(LEVELS),$(eval $(call stamp_rules,$(level))))
$(eval $(call stamp_rule,rast_slice-abstract,flow/abstract.tcl flow/common.tcl flow/rast_slice.tcl))
$(eval $(call stamp_rule,rast_slice-notch,flow/notch_abstract.py))

define flow_rules
$(BUILD)/$(1)/flow/1_floorplan.odb: $(BUILD)/$(1)/synth/$(1).v $(FLOW_BLOCKS_$(1)) $$(call stamp,$(1)-floorplan)
	@mkdir -p $$(dir $$@)
	$$(call flow_run,$(1),floorplan,1_floorplan)

$(BUILD)/$(1)/flow/2_power.odb: $(BUILD)/$(1)/flow/1_floorplan.odb $$(call stamp,$(1)-power)
	$$(call flow_run,$(1),power,2_power)

$(BUILD)/$(1)/flow/3_scan.odb: $(BUILD)/$(1)/flow/2_power.odb $$(call stamp,$(1)-scan_swap)
	$$(call flow_run,$(1),scan_swap,3_scan)

$(BUILD)/$(1)/flow/4_place.odb: $(BUILD)/$(1)/flow/3_scan.odb $$(call stamp,$(1)-place)
	$$(call flow_run,$(1),place,4_place)

$(BUILD)/$(1)/flow/5_stitch.odb: $(BUILD)/$(1)/flow/4_place.odb $$(call stamp,$(1)-scan_stitch)
	$$(call flow_run,$(1),scan_stitch,5_stitch)

$(BUILD)/$(1)/flow/6_repair.odb: $(BUILD)/$(1)/flow/5_stitch.odb $$(call stamp,$(1)-repair)
	$$(call flow_run,$(1),repair,6_repair)

$(BUILD)/$(1)/flow/reports/6_repair_timing_ss.rpt: $(BUILD)/$(1)/flow/6_repair.odb $$(call stamp,$(1)-timing)
	$$(call flow_run,$(1),timing,6_repair_timing,FLOW_STAGE=6_repair)
	@sed -n '1,8p' $$@

.PHONY: floorplan-$(1) power-$(1) scan-$(1) place-$(1) stitch-$(1) repair-$(1) timing-$(1) image-$(1) flow-$(1)
floorplan-$(1): $(BUILD)/$(1)/flow/1_floorplan.odb
power-$(1): $(BUILD)/$(1)/flow/2_power.odb
scan-$(1): $(BUILD)/$(1)/flow/3_scan.odb
place-$(1): $(BUILD)/$(1)/flow/4_place.odb
stitch-$(1): $(BUILD)/$(1)/flow/5_stitch.odb
repair-$(1): $(BUILD)/$(1)/flow/6_repair.odb
timing-$(1): $(BUILD)/$(1)/flow/reports/6_repair_timing_ss.rpt
flow-$(1): timing-$(1) floorplan-check-$(1)

# Pictures come from the open tools, which read the DEF.
image-$(1): $(BUILD)/$(1)/flow/6_repair.odb flow/image.tcl
	$(call flow_env,$(1)) FLOW_IMAGE_DEF=$(BUILD)/$(1)/flow/6_repair.def FLOW_IMAGE=runs/$(1)_placed.png \
		FLOW_IMAGE_RESOLUTION=$(FLOW_IMAGE_RESOLUTION_$(1)) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -threads $(PNR_THREADS) -exit flow/image.tcl > $(BUILD)/$(1)/flow/image.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/flow/image.log; exit 1; }

.PHONY: floorplan-check-$(1)
floorplan-check-$(1): $(BUILD)/$(1)/flow/6_repair.odb
	python3 scripts/check_floorplan.py $(1) $(BUILD)/$(1)/flow/6_repair.def
endef

$(foreach level,$(LEVELS),$(eval $(call flow_rules,$(level))))

# SLICE LAYOUT BEHIND PLACEMENT
# Setup repair, the clock tree, routing and the final files of the slice. Each stage restarts
# from the database that the one before it saved.
FLOW_FINAL_rast_slice := $(BUILD)/rast_slice/final
FLOW_FINAL_rast_top := $(BUILD)/rast_top/final
PYTHON_EXE ?= python3
FLOW_GDS_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_PLATFORM)/lef/fakeram7_64x256.lef $(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef
FLOW_GDS_CELLS := $(foreach vt,R L SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FLOW_GDS_LEFS_rast_slice := $(FLOW_GDS_LEFS)
FLOW_GDS_CELLS_rast_slice := $(FLOW_GDS_CELLS)
FLOW_GDS_BLOCKS_rast_slice :=
# The top takes the routed slice's layout under the slice's abstract.
FLOW_GDS_LEFS_rast_top := $(FLOW_GDS_LEFS) $(SLICE_LEF)
FLOW_GDS_CELLS_rast_top := $(FLOW_GDS_CELLS) $(BUILD)/rast_slice/final/rast_slice.gds
FLOW_GDS_BLOCKS_rast_top := $(SLICE_LEF) $(BUILD)/rast_slice/final/rast_slice.gds
# Routed wires fill every pixel, so the picture is drawn coarser to stay small.
FLOW_ROUTED_IMAGE_RESOLUTION_rast_slice := 0.3
FLOW_ROUTED_IMAGE_RESOLUTION_rast_top := 0.9

# The record SRAMs and register files are abstracts with no layout of their own.
FLOW_GDS_ALLOW_EMPTY := fake.*

define late_rules
$(BUILD)/$(1)/flow/7_resize.odb: $(BUILD)/$(1)/flow/6_repair.odb $$(call stamp,$(1)-resize)
	$$(call flow_run,$(1),resize,7_resize)

$(BUILD)/$(1)/flow/8_cts.odb: $(BUILD)/$(1)/flow/7_resize.odb $$(call stamp,$(1)-cts)
	$$(call flow_run,$(1),cts,8_cts)

$(BUILD)/$(1)/flow/9_cts_repair.odb: $(BUILD)/$(1)/flow/8_cts.odb $$(call stamp,$(1)-cts_repair)
	$$(call flow_run,$(1),cts_repair,9_cts_repair)

$(BUILD)/$(1)/flow/10_groute.odb: $(BUILD)/$(1)/flow/9_cts_repair.odb $$(call stamp,$(1)-groute)
	$$(call flow_run,$(1),groute,10_groute)

$(BUILD)/$(1)/flow/11_droute.odb: $(BUILD)/$(1)/flow/10_groute.odb $$(call stamp,$(1)-droute)
	$$(call flow_run,$(1),droute,11_droute)

$(BUILD)/$(1)/flow/11_eco.odb: $(BUILD)/$(1)/flow/11_droute.odb $$(call stamp,$(1)-eco)
	$$(call flow_run,$(1),eco,11_eco)

$(BUILD)/$(1)/flow/12_final.odb $(FLOW_FINAL_$(1))/$(1).def $(FLOW_FINAL_$(1))/$(1).spef &: $(BUILD)/$(1)/flow/11_eco.odb $$(call stamp,$(1)-finish)
	$$(call flow_run,$(1),finish,12_final)

$(FLOW_FINAL_$(1))/$(1).gds: $(FLOW_FINAL_$(1))/$(1).def $$(call stamp,$(1)-gds) $(FLOW_GDS_BLOCKS_$(1))
	FLOW_GDS_LEFS="$(FLOW_GDS_LEFS_$(1))" FLOW_GDS_CELLS="$(FLOW_GDS_CELLS_$(1))" FLOW_GDS_ALLOW_EMPTY='$(FLOW_GDS_ALLOW_EMPTY)' \
		$(PYTHON_EXE) flow/gds.py $(FLOW_PLATFORM)/KLayout/asap7.lyt $$< $(1) $$@ > $(BUILD)/$(1)/flow/gds.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/flow/gds.log; exit 1; }

# Slow-corner setup and both corners' hold on extracted wires, one corner a session
$(BUILD)/$(1)/flow/reports/12_final_timing_%.rpt: $(BUILD)/$(1)/flow/12_final.odb $$(call stamp,$(1)-final_timing)
	$$(call flow_run,$(1),final_timing,12_final_timing_$$*,FLOW_CORNER=$$(FLOW_CORNER_$$*))
	@sed -n '1,6p' $$@

.PHONY: resize-$(1) cts-$(1) cts-repair-$(1) groute-$(1) droute-$(1) eco-$(1) final-$(1) final-timing-$(1) layout-checks-$(1) image-routed-$(1)
resize-$(1): $(BUILD)/$(1)/flow/7_resize.odb
cts-$(1): $(BUILD)/$(1)/flow/8_cts.odb
cts-repair-$(1): $(BUILD)/$(1)/flow/9_cts_repair.odb
groute-$(1): $(BUILD)/$(1)/flow/10_groute.odb
droute-$(1): $(BUILD)/$(1)/flow/11_droute.odb
eco-$(1): $(BUILD)/$(1)/flow/11_eco.odb
final-$(1): $(FLOW_FINAL_$(1))/$(1).gds
final-timing-$(1): $(BUILD)/$(1)/flow/reports/12_final_timing_ss.rpt $(BUILD)/$(1)/flow/reports/12_final_timing_ff.rpt

# Clock, hold buffer, threshold and utilization targets on the final layout
layout-checks-$(1): $(BUILD)/$(1)/flow/12_final.odb scripts/check_layout.tcl
	$(call flow_env,$(1)) $(PNR) scripts/check_layout.tcl | tee $(BUILD)/$(1)/flow/layout_checks.log \
		| grep -E '^(pass|open|FAIL|n/a|      )'; test $$$${PIPESTATUS[0]} -eq 0

image-routed-$(1): $(FLOW_FINAL_$(1))/$(1).def flow/image.tcl
	$(call flow_env,$(1)) FLOW_IMAGE_DEF=$(FLOW_FINAL_$(1))/$(1).def FLOW_IMAGE=runs/$(1)_routed.png \
		FLOW_IMAGE_RESOLUTION=$(FLOW_ROUTED_IMAGE_RESOLUTION_$(1)) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -threads $(PNR_THREADS) -exit flow/image.tcl > $(BUILD)/$(1)/flow/image_routed.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/flow/image_routed.log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call late_rules,$(level))))

# The routed netlist, with its scan chains, is the one proved equal to the RTL.
EQUIV_NETLIST_rast_slice := $(FLOW_FINAL_rast_slice)/rast_slice.v
EQUIV_SCAN_rast_slice := scan
EQUIV_NETLIST_rast_top := $(FLOW_FINAL_rast_top)/rast_top.v
EQUIV_SCAN_rast_top := scan

# The last timing report and the router's rule check of each level's final layout
SLACK_REPORT_rast_top := $(BUILD)/rast_top/flow/reports/12_final_timing_ss.rpt
SLACK_DRC_rast_top := $(BUILD)/rast_top/flow/reports/final_drc.rpt

# SLICE VIEWS
# Each corner's timing view is written in a session of its own, from constraints without
# set_driving_cell, since the clock port's driving cell would be counted into every arc.
$(SLICE_VIEWS)/rast_slice.sdc: $(CONSTRAINTS_rast_slice)
	@mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' $< > $@

# The abstract's M5 blockage is opened in front of the M5 pins where the routed slice allows it.
$(SLICE_LEF): $(BUILD)/rast_slice/flow/12_final.odb $(FLOW_FINAL_rast_slice)/rast_slice.def \
		$(call stamp,rast_slice-abstract) $(call stamp,rast_slice-notch) $(SLICE_VIEWS)/rast_slice.sdc
	$(call flow_env,rast_slice) FLOW_SDC=$(SLICE_VIEWS)/rast_slice.sdc FLOW_VIEWS=$(SLICE_VIEWS) FLOW_CORNER=LEF \
		$(PNR) flow/abstract.tcl > $(SLICE_VIEWS)/lef.log 2>&1 || { tail -20 $(SLICE_VIEWS)/lef.log; exit 1; }
	python3 flow/notch_abstract.py --lef $@ --def $(FLOW_FINAL_rast_slice)/rast_slice.def >> $(SLICE_VIEWS)/lef.log 2>&1 \
		|| { tail -5 $(SLICE_VIEWS)/lef.log; exit 1; }
	@tail -1 $(SLICE_VIEWS)/lef.log

$(SLICE_VIEWS)/rast_slice_%.lib: $(BUILD)/rast_slice/flow/12_final.odb $(call stamp,rast_slice-abstract) $(SLICE_VIEWS)/rast_slice.sdc
	$(call flow_env,rast_slice) FLOW_SDC=$(SLICE_VIEWS)/rast_slice.sdc FLOW_VIEWS=$(SLICE_VIEWS) \
		FLOW_CORNER=$(FLOW_CORNER_$*) $(PNR) flow/abstract.tcl > $(SLICE_VIEWS)/$*.log 2>&1 \
		|| { tail -20 $(SLICE_VIEWS)/$*.log; exit 1; }

.PHONY: views-rast_slice images
views-rast_slice: $(SLICE_LEF) $(SLICE_LIBS)
images: $(addprefix image-,$(LEVELS))

# FLOORPLAN CHECK
# The bad case must fail the check, so the check is seen to catch a turned macro and a narrow pin channel.
.PHONY: floorplan-check floorplan-check-bad floorplan-check-pins-bad
floorplan-check: $(addprefix floorplan-check-,$(LEVELS)) floorplan-check-bad floorplan-check-pins-bad

floorplan-check-bad:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py rast_slice tests/cases/floorplan_rast_slice_bad.def \
			> $(BUILD)/floorplan_bad.log 2>&1; then \
		echo "floorplan check passed the bad case"; exit 1; \
	fi
	@grep -E 'FAIL  (orientation|pin channel) of' $(BUILD)/floorplan_bad.log
	@grep -q 'FAIL  orientation of .* R90' $(BUILD)/floorplan_bad.log
	@grep -q 'FAIL  pin channel of' $(BUILD)/floorplan_bad.log
	@echo "floorplan check rejects the turned macro and the narrow channel of the bad case"

# The pin bad case puts a writeback pin on the spine edge, two record pins two tracks apart, a bin
# pin behind the record SRAM and a shader pin far from its register, and each must fail.
FLOORPLAN_PIN_FAULTS := 'pin sides by prefix' 'pin spacing on the N edge on M5' 'no pin behind a macro' 'pin wires'

floorplan-check-pins-bad:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py rast_slice tests/cases/floorplan_rast_slice_pins_bad.def \
			> $(BUILD)/floorplan_pins_bad.log 2>&1; then \
		echo "floorplan check passed the pin bad case"; exit 1; \
	fi
	@for fault in $(FLOORPLAN_PIN_FAULTS); do \
		grep -q "^FAIL  $$fault:" $(BUILD)/floorplan_pins_bad.log \
			|| { echo "floorplan-check-pins-bad: no failure of $$fault"; exit 1; }; \
	done
	@grep -E '^FAIL  (pin|no pin)' $(BUILD)/floorplan_pins_bad.log
	@echo "floorplan check rejects the pin side, spacing, macro shadow and wire of the pin bad case"

# LAYOUT CHECK, BAD CASE
# The routed slice against limits far under its figures must fail every target that it judges.
LAYOUT_BAD_TARGETS := flip-flop_skew_at_SS insertion_delay_at_SS macro_clock_offset clock_gate_outputs \
	clock_transitions hold_buffers SLVT_cells starting_utilization final_utilization

.PHONY: layout-checks-bad
layout-checks-bad: $(BUILD)/rast_slice/flow/12_final.odb scripts/check_layout.tcl tests/cases/layout_limits_bad.tcl
	@: > $(BUILD)/rast_slice/flow/no_pending
	@if $(call flow_env,rast_slice) FLOW_LAYOUT_LIMITS=tests/cases/layout_limits_bad.tcl FLOW_PENDING=$(BUILD)/rast_slice/flow/no_pending \
			$(PNR) scripts/check_layout.tcl \
			> $(BUILD)/rast_slice/flow/layout_checks_bad.log 2>&1; then \
		echo "layout check passed the tightened limits"; exit 1; \
	fi
	@for target in $(LAYOUT_BAD_TARGETS); do \
		grep -q "^FAIL  $$(echo $$target | tr _ ' ')$$" $(BUILD)/rast_slice/flow/layout_checks_bad.log \
			|| { echo "layout-checks-bad: no failure of $$target"; exit 1; }; \
	done
	@echo "layout check fails all $(words $(LAYOUT_BAD_TARGETS)) targets under the tightened limits"

# CONTINUOUS INTEGRATION
FLOW_CI_STEPS := flow-rast_slice final-rast_slice final-timing-rast_slice layout-checks-rast_slice views-rast_slice \
	flow-rast_top final-rast_top final-timing-rast_top layout-checks-rast_top clock-move-bad
FLOORPLAN_CHECK_STEP := floorplan-check-bad floorplan-check-pins-bad

# The clock repair's register move must refuse a leaf under another clock gate.
.PHONY: clock-move-bad
clock-move-bad: $(BUILD)/rast_slice/flow/9_cts_repair.odb
	$(call flow_env,rast_slice) $(PNR) tests/cases/clock_move_bad.tcl > $(BUILD)/rast_slice/flow/clock_move_bad.log 2>&1 \
		|| { tail -5 $(BUILD)/rast_slice/flow/clock_move_bad.log; exit 1; }
	@grep '^clock move bad case' $(BUILD)/rast_slice/flow/clock_move_bad.log
