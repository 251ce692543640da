# Dewberry-MRC build

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

RTL_FILES := $(if $(wildcard design.json),$(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))
BUILD ?= build/dewberry
TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)
.DEFAULT_GOAL := all
include ci.mk

NETLIST ?= $(BUILD)/synth/dewberry.v
SDC ?= constraints/dewberry_func.sdc
SHIFT_SDC ?= constraints/dewberry_shift.sdc
export BUILD NETLIST SDC SHIFT_SDC

FLOW_COMMON := flow/setup.tcl flow/settings.tcl
LOGS := $(BUILD)/logs

.PHONY: all synth floorplan scan_replace power_grid global_place scan_stitch detail_place place \
	check-floorplan check-design ci-flow picture cts route gds signoff FORCE

all: place

# Stages
# Each stage runs again when the content of its inputs changes, not their
# dates: its key file holds their hashes and is rewritten only on a change.
# $(call stage,SCRIPT,DATABASE,INPUTS)
define stage
$(BUILD)/$(2).key: $(3) flow/$(1).tcl $(FLOW_COMMON) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(2).odb: $(BUILD)/$(2).key
	@mkdir -p $(LOGS)
	@echo "flow: $(1) started"
	@start=$$$$(date +%s); \
	$(PNR) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	echo "flow: $(1) took $$$$seconds s"; \
	echo $$$$seconds > $(BUILD)/reports/$(1).seconds

$(1): $(BUILD)/$(2).odb
endef

$(eval $(call stage,floorplan,1_floorplan,$(NETLIST) flow/pins.tcl))
$(eval $(call stage,scan_replace,2_scan_replaced,$(BUILD)/1_floorplan.odb))
$(eval $(call stage,power_grid,3_power_grid,$(BUILD)/2_scan_replaced.odb))
$(eval $(call stage,global_place,4_global_place,$(BUILD)/3_power_grid.odb $(SDC) flow/pins.tcl))
$(eval $(call stage,scan_stitch,5_scan_stitched,$(BUILD)/4_global_place.odb $(SDC)))
$(eval $(call stage,detail_place,6_placed,$(BUILD)/5_scan_stitched.odb $(SDC)))

$(BUILD)/stitched.v $(BUILD)/scan_chains.txt: $(BUILD)/5_scan_stitched.odb

synth: $(NETLIST)

place: detail_place

# Checks
# PLACED_DEF checks another DEF in place of the placed stage's
check-floorplan: $(BUILD)/6_placed.odb
	$(OPENROAD) -python scripts/check_floorplan.py --build $(BUILD) $(if $(PLACED_DEF),--placed-def $(PLACED_DEF))

check-design: $(BUILD)/5_scan_stitched.odb $(SDC) $(SHIFT_SDC)
	@mkdir -p $(LOGS)
	$(PNR) flow/check_design.tcl 2>&1 | tee $(LOGS)/check_design.log

# Everything that CI builds of the layout, from synthesis to the stitched
# netlist, held to the floorplan and the constraints
ci-flow: synth $(BUILD)/stitched.v check-design
	$(OPENROAD) -python scripts/check_floorplan.py --build $(BUILD) --placed 5_scan_stitched

picture: $(BUILD)/6_placed.odb
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=6_placed $(OPENROAD) flow/picture.tcl

# Later stages
cts route gds signoff:
	@echo "$@: this stage of the layout is not written yet" >&2; exit 1
