# Tool commands, synthesis and equivalence

BUILD ?= build/dewberry
RTL_FILES ?= $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))')

# Place and route, pictures and simulation
PNR_THREADS ?= 4
PNR = laypnr -exit -no_init -no_splash -threads $(PNR_THREADS)
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash
SIM = poppy sim

# Synthesis
SYNTH_THREADS ?= 4
SYNTH_SDC ?= constraints/dewberry_func.sdc
SYNTH_MARGINS ?= $(wildcard constraints/dewberry_margins.sdc)

# SYNTH_START names the synthesis folder of an ECO's start, whose choices
# and borders the build follows (gatesyn's synthesize -like and -borders);
# each build writes its own.
SYNTH_START ?=

$(BUILD)/synth/dewberry.v: $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_MARGINS) constraints/dewberry_ports.tcl tools/synth.tcl \
	    $(wildcard design.json) $(if $(SYNTH_START),$(SYNTH_START)/dewberry.v)
	rm -rf $(@D)
	mkdir -p $(@D)
	set -o pipefail; RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_MARGINS="$(SYNTH_MARGINS)" SYNTH_DIR=$(@D) \
	    SYNTH_START=$(SYNTH_START) SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl 2>&1 | tee $(@D)/synth.log

# Equivalence of the last netlist of the flow with the RTL
EQUIV_NETLIST ?= $(BUILD)/stitched.v
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600
EQUIV_DIR ?= $(BUILD)/eqcheck
EQUIV_STAGES ?= $(BUILD)/synth/stages

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(BUILD)/synth/dewberry.v
	RTL_FILES="$(RTL_FILES)" EQUIV_NETLIST=$(EQUIV_NETLIST) EQUIV_DIR=$(EQUIV_DIR) \
	    SYNTH_STAGES=$(EQUIV_STAGES) \
	    EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	    tools/equiv.sh

# Equivalence of the synthesized netlist with the RTL of an earlier release,
# whose files EARLIER_RTL lists in the order of design.json
EARLIER_RTL ?=
EARLIER_DIR ?= $(BUILD)/eqcheck_earlier

.PHONY: equiv-earlier
equiv-earlier: $(BUILD)/synth/dewberry.v
	test -n "$(EARLIER_RTL)"
	RTL_FILES="$(EARLIER_RTL)" EQUIV_NETLIST=$(BUILD)/synth/dewberry.v EQUIV_DIR=$(EARLIER_DIR) \
	    SYNTH_STAGES=$(EQUIV_STAGES) \
	    EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	    tools/equiv.sh

# Equivalence of a later netlist of the flow with an earlier one, which the
# target equiv proves against the RTL
EQUIV_GOLDEN ?= $(BUILD)/stitched.v

.PHONY: equiv-netlists
equiv-netlists: $(EQUIV_GOLDEN) $(EQUIV_NETLIST)
	EQUIV_GOLDEN=$(EQUIV_GOLDEN) EQUIV_NETLIST=$(EQUIV_NETLIST) EQUIV_DIR=$(EQUIV_DIR) \
	    EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	    tools/equiv.sh

# Mapping of the LLR format patch onto the spare cell types of the combiner's
# islands, at the slow corner
PATCH_DIR ?= build/eco2/llr_patch
PATCH_RTL ?= eco/eco2/llr_patch.sv
PATCH_SDC ?= eco/eco2/llr_patch.sdc
PATCH_TOP ?= dwb_llr_patch
PATCH_MIX ?= spare_datapath_mix
PATCH_SETTINGS ?= flow/settings.tcl

$(PATCH_DIR)/mapped.v: $(PATCH_RTL) $(PATCH_SDC) $(PATCH_SETTINGS) tools/map_patch.tcl
	mkdir -p $(@D)
	set -o pipefail; PATCH_TOP=$(PATCH_TOP) PATCH_DIR=$(@D) PATCH_RTL="$(PATCH_RTL)" PATCH_SDC="$(PATCH_SDC)" \
	    PATCH_MIX=$(PATCH_MIX) PATCH_SETTINGS=$(PATCH_SETTINGS) PATCH_THREADS=$(SYNTH_THREADS) \
	    gatesyn tools/map_patch.tcl 2>&1 | tee $(@D)/map.log
	cat $(@D)/counts.txt

.PHONY: map-patch
map-patch: $(PATCH_DIR)/mapped.v
