# HAND-OFF
# Each level and stepping is handed over in BUILD/handoff/NAME, from the files that the flow, the
# views and the ECO write, and from a netlist and constraints written here from the final layout.
HANDOFF := $(BUILD)/handoff
HANDOFF_NAMES := rast_slice rast_slice-b0 rast_top rast_top-b0
HANDOFF_MODES := func shift

handoff_files = $(1).gds $(1).lef $(foreach corner,$(FLOW_CORNERS),$(1)_$(corner).lib) \
	$(1).v $(1)_physical.v $(foreach corner,$(FLOW_CORNERS),$(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc)

$(foreach level,$(LEVELS),$(eval $(call stamp_rule,$(level)-handoff,flow/handoff.tcl $(FLOW_SETTINGS_$(level)))))
$(eval $(call stamp_rule,rast_top-abstract,flow/abstract.tcl flow/common.tcl flow/rast_top.tcl))

# TOP VIEWS
# As the slice's, one corner a session, from constraints without set_driving_cell.
$(BUILD)/rast_top/views/rast_top.sdc: $(CONSTRAINTS_rast_top)
	@mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' $< > $@

$(BUILD)/rast_top-b0/views/rast_top.sdc: constraints/rast_top-b0.func.sdc $(CONSTRAINTS_rast_top)
	@mkdir -p $(dir $@)
	{ grep -v '^ *set_driving_cell' $(CONSTRAINTS_rast_top); grep -v '^source constraints/' $<; } > $@

# Views of the top in one stepping: FOLDER, ENVIRONMENT
define top_view_rules
$(1)/views/rast_top.lef: $(1)/flow/12_final.odb $$(call stamp,rast_top-abstract) $(1)/views/rast_top.sdc
	$$(call $(2),rast_top) FLOW_SDC=$(1)/views/rast_top.sdc FLOW_VIEWS=$(1)/views FLOW_CORNER=LEF \
		$(PNR) flow/abstract.tcl > $(1)/views/lef.log 2>&1 || { tail -20 $(1)/views/lef.log; exit 1; }

$(1)/views/rast_top_%.lib: $(1)/flow/12_final.odb $(1)/final/rast_top.spef $$(call stamp,rast_top-abstract) $(1)/views/rast_top.sdc
	$$(call $(2),rast_top) FLOW_SDC=$(1)/views/rast_top.sdc FLOW_VIEWS=$(1)/views FLOW_CORNER=$$(FLOW_CORNER_$$*) \
		$(PNR) flow/abstract.tcl > $(1)/views/$$*.log 2>&1 || { tail -20 $(1)/views/$$*.log; exit 1; }
endef

$(eval $(call top_view_rules,$(BUILD)/rast_top,flow_env))
$(eval $(call top_view_rules,$(BUILD)/rast_top-b0,b0_env))

# Named here, the views are kept as targets of their own rather than removed as intermediate files.
.PHONY: views-rast_top views-rast_top-b0
views-rast_top: $(addprefix $(BUILD)/rast_top/views/,rast_top.lef $(foreach corner,$(FLOW_CORNERS),rast_top_$(corner).lib))
views-rast_top-b0: $(addprefix $(BUILD)/rast_top-b0/views/,rast_top.lef $(foreach corner,$(FLOW_CORNERS),rast_top_$(corner).lib))

# FILES OF ONE LEVEL AND STEPPING: LEVEL, STEPPING SUFFIX, ENVIRONMENT
# The platform's extraction rules hold one process corner, and the flow's timing reads that one
# extraction at every corner, so each corner's SPEF is that file.
define handoff_rules
$(HANDOFF)/$(1)$(2)/$(1).gds: $(BUILD)/$(1)$(2)/final/$(1).gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF)/$(1)$(2)/$(1).lef: $(BUILD)/$(1)$(2)/views/$(1).lef
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF)/$(1)$(2)/$(1)_%.lib: $(BUILD)/$(1)$(2)/views/$(1)_%.lib
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF)/$(1)$(2)/$(1)_%.spef: $(BUILD)/$(1)$(2)/final/$(1).spef
	@mkdir -p $$(dir $$@)
	cp $$< $$@

# The final netlist is written beside the final DEF, which is the target that the flow names.
$(HANDOFF)/$(1)$(2)/$(1)_physical.v: $(BUILD)/$(1)$(2)/final/$(1).def
	@mkdir -p $$(dir $$@)
	cp $(BUILD)/$(1)$(2)/final/$(1).v $$@

$(HANDOFF)/$(1)$(2)/$(1).v: $(BUILD)/$(1)$(2)/flow/12_final.odb $$(call stamp,$(1)-handoff)
	@mkdir -p $$(dir $$@)
	$$(call $(3),$(1)) FLOW_HANDOFF=netlist FLOW_OUTPUT=$$@ $(PNR) flow/handoff.tcl \
		> $(BUILD)/$(1)$(2)/flow/handoff_netlist.log 2>&1 || { tail -20 $(BUILD)/$(1)$(2)/flow/handoff_netlist.log; exit 1; }

$(HANDOFF)/$(1)$(2)/$(1).%.sdc: $(BUILD)/$(1)$(2)/flow/12_final.odb constraints/$(1)$(2).%.sdc constraints/$(1).%.sdc \
		$$(call stamp,$(1)-handoff)
	@mkdir -p $$(dir $$@)
	$$(call $(3),$(1)) FLOW_SDC=constraints/$(1)$(2).$$*.sdc FLOW_HANDOFF=constraints FLOW_OUTPUT=$$@ \
		$(PNR) flow/handoff.tcl > $(BUILD)/$(1)$(2)/flow/handoff_$$*.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)$(2)/flow/handoff_$$*.log; exit 1; }

.PHONY: handoff-$(1)$(2)
handoff-$(1)$(2): $(addprefix $(HANDOFF)/$(1)$(2)/,$(call handoff_files,$(1)))
	python3 scripts/check_handoff.py $(HANDOFF)/$(1)$(2) $(call handoff_files,$(1))
endef

$(eval $(call handoff_rules,rast_slice,,flow_env))
$(eval $(call handoff_rules,rast_slice,-b0,b0_env))
$(eval $(call handoff_rules,rast_top,,flow_env))
$(eval $(call handoff_rules,rast_top,-b0,b0_env))

.PHONY: handoff
handoff: $(addprefix handoff-,$(HANDOFF_NAMES))

# BAD CASE
# A folder of the slice's file names with its LEF empty and its fast SPEF missing must fail, and
# the check must name both.
HANDOFF_BAD := $(BUILD)/handoff_bad
HANDOFF_BAD_FILES := $(call handoff_files,rast_slice)

.PHONY: handoff-bad
handoff-bad:
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)
	@for file in $(HANDOFF_BAD_FILES); do echo data > $(HANDOFF_BAD)/$$file; done
	@: > $(HANDOFF_BAD)/rast_slice.lef
	@rm $(HANDOFF_BAD)/rast_slice_ff.spef
	@if python3 scripts/check_handoff.py $(HANDOFF_BAD) $(HANDOFF_BAD_FILES) > $(HANDOFF_BAD).log 2>&1; then \
		cat $(HANDOFF_BAD).log; echo "hand-off check passed a folder with an empty and a missing file"; exit 1; \
	fi
	@grep '^FAIL' $(HANDOFF_BAD).log
	@grep -q '^FAIL  $(HANDOFF_BAD)/rast_slice.lef is empty$$' $(HANDOFF_BAD).log \
		|| { echo "handoff-bad: the empty LEF is not named"; exit 1; }
	@grep -q '^FAIL  $(HANDOFF_BAD)/rast_slice_ff.spef is missing$$' $(HANDOFF_BAD).log \
		|| { echo "handoff-bad: the missing SPEF is not named"; exit 1; }
	@echo "hand-off check refuses the empty LEF and the missing SPEF of the bad folder"

# SIGN-OFF AND CI
SIGNOFF_SCRIPTS += handoff handoff-bad
CI_STEPS += handoff-bad
