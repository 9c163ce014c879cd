# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_THREADS := 4
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = $(SYNTH_TOOL) $(SYNTH_SCRIPT) threads=$(SYNTH_THREADS)

# PLACE AND ROUTE
# The flow runs a script as $(PNR) SCRIPT; the router takes OpenROAD's commands.
PNR_TOOL := laypnr
PNR_THREADS := 4
PNR = $(PNR_TOOL) -threads $(PNR_THREADS) -no_init -no_splash -exit
# The tree builder's bound on skew is its own option; the flow's clock tree stage reads it here.
export PNR_CTS_SKEW_OPTION := -max_skew
# The router's own command that keeps a net to a range of layers, followed by the range; the clock
# trunk takes it.
export PNR_NET_LAYERS := set_net_routing -layers

# SIMULATION
SIM_TOOL := poppy
SIM_THREADS := 4
SIM = $(SIM_TOOL) sim --threads $(SIM_THREADS)
# A run of one file list from one top module; the caller puts in {files} and {top}.
SIM_LIST = $(SIM) --build-threads $(SIM_THREADS) --timescale 1ns/1ps -f {files} --top {top}
# Netlists with the kit's cell models run with zero delays and without timing checks.
SIM_NETLIST_LIST = $(SIM_LIST) -nospecify
SIM_VERILATE = $(SIM_TOOL) verilate --binary --timing --timescale 1ns/1ps -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style
# A macro definition on any of these command lines, followed by NAME=VALUE.
SIM_DEFINE := +define+

# EQUIVALENCE
EQUIV_TOOL := eqcheck
EQUIV = $(EQUIV_TOOL)
# A netlist against the level's RTL: LEVEL NETLIST FOLDER [scan]
EQUIV_CHECK = tools/equiv.sh

# SYNTHESIS RULES
# A netlist is rebuilt when the hash of its inputs changes, whatever the file dates say,
# since every checkout lays its files anew. The Makefile gives RTL_, CONSTRAINTS_,
# SYNTH_OPTIONS_ and SYNTH_LIB_ for each level.
define synth_rules
$(BUILD)/$(1)/synth/inputs.sha256: FORCE
	@mkdir -p $$(dir $$@)
	@{ $(SYNTH_TOOL) --version; echo '$$(SYNTH_OPTIONS_$(1))'; \
	   sha256sum $(SYNTH_SCRIPT) $$(CONSTRAINTS_$(1)) $$(RTL_$(1)) $$(wildcard $$(SYNTH_LIB_$(1))); } \
		| sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha256
	rm -rf $$@ $(BUILD)/$(1)/synth/stages
	$(SYNTH) top=$(1) out=$(BUILD)/$(1)/synth sdc=$$(CONSTRAINTS_$(1)) $$(SYNTH_OPTIONS_$(1)) \
		$$(addprefix lib=,$$(wildcard $$(SYNTH_LIB_$(1)))) $$(RTL_$(1)) \
		> $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -30 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@grep -h 'FLOW-04[012]' $(BUILD)/$(1)/synth/synth.log || true
	@cat $(BUILD)/$(1)/synth/summary.txt
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

.PHONY: FORCE
FORCE:
