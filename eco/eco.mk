# B0 STEPPING
# The B0 ECO starts from each level's routed A0 database and builds into LEVEL-b0, beside it.
# The slice comes first, and the top reads the B0 slice's views and layout.
B0_LEVELS := rast_slice rast_top
b0 = $(BUILD)/$(1)-b0
B0_SLICE_VIEWS := $(BUILD)/rast_slice-b0/views
B0_SLICE_LEF := $(B0_SLICE_VIEWS)/rast_slice.lef
B0_SLICE_LIBS := $(foreach corner,$(FLOW_CORNERS),$(B0_SLICE_VIEWS)/rast_slice_$(corner).lib)
B0_SLICE_GDS := $(BUILD)/rast_slice-b0/final/rast_slice.gds

B0_BLOCKS_rast_slice :=
B0_BLOCKS_rast_top := $(B0_SLICE_LEF) $(B0_SLICE_LIBS)
B0_BLOCK_ENV_rast_slice :=
B0_BLOCK_ENV_rast_top := FLOW_BLOCK_LEF=$(B0_SLICE_LEF) \
	$(foreach corner,$(FLOW_CORNERS),FLOW_BLOCK_LIB_$(FLOW_CORNER_$(corner))=$(B0_SLICE_VIEWS)/rast_slice_$(corner).lib)
B0_GDS_LEFS_rast_slice := $(FLOW_GDS_LEFS)
B0_GDS_CELLS_rast_slice := $(FLOW_GDS_CELLS)
B0_GDS_LEFS_rast_top := $(FLOW_GDS_LEFS) $(B0_SLICE_LEF)
B0_GDS_CELLS_rast_top := $(FLOW_GDS_CELLS) $(B0_SLICE_GDS)
B0_GDS_BLOCKS_rast_top := $(B0_SLICE_LEF) $(B0_SLICE_GDS)

# The A0 stages' scripts run on the B0 folders, with the B0 constraints.
b0_env = $(call flow_env,$(1)) FLOW_RESULTS=$(call b0,$(1))/flow FLOW_FINAL=$(call b0,$(1))/final \
	FLOW_SDC=constraints/$(1)-b0.func.sdc $(B0_BLOCK_ENV_$(1))

b0_run = $(call b0_env,$(1)) $(4) $(PNR) $(2) > $(call b0,$(1))/flow/$(3).log 2>&1 \
	|| { tail -20 $(call b0,$(1))/flow/$(3).log; exit 1; }

# The ECO from the A0 database. A round that it takes back (eco/eco.tcl, status 3) is named in
# reports/b0_taken_back.txt; the ECO then runs again from the start with the rounds before that
# one, and the first log is kept as 11_eco_taken_back.log.
b0_eco_log = $(call b0,$(1))/flow/11_eco.log
b0_taken_back = $(call b0,$(1))/flow/reports/b0_taken_back.txt
b0_eco = $(call b0_env,$(1)) ECO_START=$(BUILD)/$(1)/flow/11_eco.odb $(2) $(PNR) eco/eco.tcl > $(b0_eco_log) 2>&1
b0_eco_run = rm -f $(b0_taken_back); \
	$(call b0_eco,$(1)) || { \
		test -f $(b0_taken_back) || { tail -20 $(b0_eco_log); exit 1; }; \
		mv $(b0_eco_log) $(call b0,$(1))/flow/11_eco_taken_back.log; \
		grep '^eco: round .* taken back' $(call b0,$(1))/flow/11_eco_taken_back.log; \
		$(call b0_eco,$(1),ECO_ROUNDS=$$(( $$(cut -d' ' -f1 $(b0_taken_back)) - 1 ))) \
			|| { tail -20 $(b0_eco_log); exit 1; }; }

define b0_stamps
$(eval $(call stamp_rule,$(1)-b0-eco,eco/eco.tcl $(FLOW_SETTINGS_$(1)) constraints/$(1).func.sdc constraints/$(1)-b0.func.sdc))
$(eval $(call stamp_rule,$(1)-b0-finish,flow/finish.tcl $(FLOW_SETTINGS_$(1))))
$(eval $(call stamp_rule,$(1)-b0-final_timing,flow/final_timing.tcl flow/common.tcl constraints/$(1)-b0.func.sdc))
endef

$(foreach level,$(B0_LEVELS),$(eval $(call b0_stamps,$(level))))

define b0_rules
$(call b0,$(1))/flow/11_eco.odb: $(BUILD)/$(1)/flow/11_eco.odb $(B0_BLOCKS_$(1)) $$(call stamp,$(1)-b0-eco)
	@mkdir -p $$(dir $$@)
	@mkdir -p $(call b0,$(1))/flow/reports
	$$(call b0_eco_run,$(1))
	@cat $(call b0,$(1))/flow/reports/b0_before.rpt $(call b0,$(1))/flow/reports/b0_after.rpt
	@grep '^eco: ' $(call b0,$(1))/flow/11_eco.log

$(call b0,$(1))/flow/12_final.odb $(call b0,$(1))/final/$(1).def $(call b0,$(1))/final/$(1).spef &: $(call b0,$(1))/flow/11_eco.odb $$(call stamp,$(1)-b0-finish)
	@mkdir -p $(call b0,$(1))/final
	$$(call b0_run,$(1),flow/finish.tcl,12_final)

$(call b0,$(1))/final/$(1).gds: $(call b0,$(1))/final/$(1).def $$(call stamp,$(1)-gds) $(B0_GDS_BLOCKS_$(1))
	FLOW_GDS_LEFS="$(B0_GDS_LEFS_$(1))" FLOW_GDS_CELLS="$(B0_GDS_CELLS_$(1))" FLOW_GDS_ALLOW_EMPTY='$(FLOW_GDS_ALLOW_EMPTY)' \
		$(PYTHON_EXE) flow/gds.py $(FLOW_PLATFORM)/KLayout/asap7.lyt $$< $(1) $$@ > $(call b0,$(1))/flow/gds.log 2>&1 \
		|| { tail -20 $(call b0,$(1))/flow/gds.log; exit 1; }

$(call b0,$(1))/flow/reports/12_final_timing_%.rpt: $(call b0,$(1))/flow/12_final.odb $$(call stamp,$(1)-b0-final_timing)
	$$(call b0_run,$(1),flow/final_timing.tcl,12_final_timing_$$*,FLOW_CORNER=$$(FLOW_CORNER_$$*))
	@sed -n '1,6p' $$@

# The routed B0 layout, drawn as the A0 pictures are
image-routed-$(1)-b0: $(call b0,$(1))/final/$(1).def flow/image.tcl
	$(call b0_env,$(1)) FLOW_IMAGE_DEF=$$< FLOW_IMAGE=runs/$(1)-b0_routed.png \
		FLOW_IMAGE_RESOLUTION=$(FLOW_ROUTED_IMAGE_RESOLUTION_$(1)) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -threads $(PNR_THREADS) -exit flow/image.tcl > $(call b0,$(1))/flow/image_routed.log 2>&1 \
		|| { tail -20 $(call b0,$(1))/flow/image_routed.log; exit 1; }

# The layout check on the B0 layout, with the A0 floorplan's sizes: its clock tree is the A0's,
# frozen, but the ECO's cells load it.
layout-checks-$(1)-b0: $(call b0,$(1))/flow/12_final.odb scripts/check_layout.tcl
	$(call b0_env,$(1)) FLOW_FLOORPLAN=$(BUILD)/$(1)/flow/floorplan $(PNR) scripts/check_layout.tcl \
		| tee $(call b0,$(1))/flow/layout_checks.log | grep -E '^(pass|open|FAIL|n/a|      )'; test $$$${PIPESTATUS[0]} -eq 0

.PHONY: eco-b0-$(1) eco-figures-$(1) eco-b0-frozen-$(1) signoff-$(1)-b0 image-routed-$(1)-b0 layout-checks-$(1)-b0
eco-b0-$(1): $(call b0,$(1))/final/$(1).gds $(call b0,$(1))/flow/reports/12_final_timing_ss.rpt \
	$(call b0,$(1))/flow/reports/12_final_timing_ff.rpt

# Moved instances, hold buffer and SLVT shares, setup at SS and both checks at FF of the B0
# layout, and the configuration's list of moved cells against the layout's; a miss that
# signoff/pending lists as LEVEL-b0-FIGURE is open
eco-figures-$(1): $(call b0,$(1))/final/$(1).def $(call b0,$(1))/flow/reports/12_final_timing_ss.rpt \
		$(call b0,$(1))/flow/reports/12_final_timing_ff.rpt
	python3 eco/b0_figures.py --start $(BUILD)/$(1)/flow/11_eco.def --final $$< --lef $(B0_GDS_LEFS_$(1)) \
		--timing $(call b0,$(1))/flow/reports/12_final_timing_ss.rpt \
		--fast-timing $(call b0,$(1))/flow/reports/12_final_timing_ff.rpt --config signoff/$(1)-b0.toml \
		--moved-list $(call b0,$(1))/flow/reports/b0_moved.txt --pending signoff/pending --level $(1)

# Writes the moved cells into the [frozen] except list of signoff/LEVEL-b0.toml, to be committed
eco-b0-frozen-$(1): $(call b0,$(1))/final/$(1).def
	python3 eco/b0_figures.py --write-except --start $(BUILD)/$(1)/flow/11_eco.def --final $$< \
		--config signoff/$(1)-b0.toml

signoff-$(1)-b0:
	signoff run signoff/$(1)-b0.toml -j $(SIGNOFF_CORES)
endef

$(foreach level,$(B0_LEVELS),$(eval $(call b0_rules,$(level))))

# B0 SLICE VIEWS
# As the A0 views, one corner a session, from the B0 constraints without set_driving_cell.
$(B0_SLICE_VIEWS)/rast_slice.sdc: constraints/rast_slice-b0.func.sdc $(CONSTRAINTS_rast_slice)
	@mkdir -p $(dir $@)
	{ grep -v '^ *set_driving_cell' $(CONSTRAINTS_rast_slice); grep -v '^source constraints/' $<; } > $@

$(B0_SLICE_LEF): $(BUILD)/rast_slice-b0/flow/12_final.odb $(BUILD)/rast_slice-b0/final/rast_slice.def \
		$(call stamp,rast_slice-abstract) $(call stamp,rast_slice-notch) $(B0_SLICE_VIEWS)/rast_slice.sdc
	$(call b0_env,rast_slice) FLOW_SDC=$(B0_SLICE_VIEWS)/rast_slice.sdc FLOW_VIEWS=$(B0_SLICE_VIEWS) FLOW_CORNER=LEF \
		$(PNR) flow/abstract.tcl > $(B0_SLICE_VIEWS)/lef.log 2>&1 || { tail -20 $(B0_SLICE_VIEWS)/lef.log; exit 1; }
	python3 flow/notch_abstract.py --lef $@ --def $(BUILD)/rast_slice-b0/final/rast_slice.def >> $(B0_SLICE_VIEWS)/lef.log 2>&1 \
		|| { tail -5 $(B0_SLICE_VIEWS)/lef.log; exit 1; }

$(B0_SLICE_VIEWS)/rast_slice_%.lib: $(BUILD)/rast_slice-b0/flow/12_final.odb $(call stamp,rast_slice-abstract) $(B0_SLICE_VIEWS)/rast_slice.sdc
	$(call b0_env,rast_slice) FLOW_SDC=$(B0_SLICE_VIEWS)/rast_slice.sdc FLOW_VIEWS=$(B0_SLICE_VIEWS) \
		FLOW_CORNER=$(FLOW_CORNER_$*) $(PNR) flow/abstract.tcl > $(B0_SLICE_VIEWS)/$*.log 2>&1 \
		|| { tail -20 $(B0_SLICE_VIEWS)/$*.log; exit 1; }

.PHONY: views-rast_slice-b0
views-rast_slice-b0: $(B0_SLICE_LEF) $(B0_SLICE_LIBS)
eco-b0-rast_slice: views-rast_slice-b0

# BAD CASE
# A small layout with one of four cells moved, a large hold buffer, SLVT cells and failing
# reports at SS and FF must fail every figure.
B0_BAD := tests/cases/b0_figures_bad
B0_BAD_FIGURES := instances_moved hold_buffers SLVT_cells setup_at_SS setup_at_FF hold_at_FF

.PHONY: eco-figures-bad
eco-figures-bad:
	@mkdir -p $(BUILD)
	@if python3 eco/b0_figures.py --start $(B0_BAD)/start.def --final $(B0_BAD)/final.def --lef $(B0_BAD)/cells.lef \
			--timing $(B0_BAD)/timing_ss.rpt --fast-timing $(B0_BAD)/timing_ff.rpt > $(BUILD)/b0_figures_bad.log 2>&1; then \
		cat $(BUILD)/b0_figures_bad.log; echo "b0 figures passed the bad case"; exit 1; \
	fi
	@for figure in $(B0_BAD_FIGURES); do \
		grep -q "^FAIL  $$(echo $$figure | tr _ ' ')$$" $(BUILD)/b0_figures_bad.log \
			|| { cat $(BUILD)/b0_figures_bad.log; echo "eco-figures-bad: no failure of $$figure"; exit 1; }; \
	done
	@echo "b0 figures fail all $(words $(B0_BAD_FIGURES)) figures of the bad case"

# SIGN-OFF AND CI
# Each level's B0 build is a counted step of its own, so that an ECO which does not close still
# leaves the A0 sign-off and the other checks to run.
SIGNOFF_SCRIPTS += eco-b0-rast_slice signoff-rast_slice-b0 layout-checks-rast_slice-b0 eco-b0-rast_top signoff-rast_top-b0 \
	eco-figures-rast_slice eco-figures-rast_top eco-figures-bad
CI_STEPS += eco-figures-bad
