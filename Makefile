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
include tests/checks.mk
include eco.mk
-include eco_flow.mk
-include eco_spares.mk

NETLIST ?= $(BUILD)/synth/dewberry.v
SDC ?= constraints/dewberry_func.sdc
SHIFT_SDC ?= constraints/dewberry_shift.sdc
MARGINS_SDC ?= constraints/dewberry_margins.sdc
export BUILD NETLIST SDC SHIFT_SDC MARGINS_SDC
TIMING := $(SDC) $(MARGINS_SDC)

FLOW_COMMON := flow/setup.tcl flow/settings.tcl
LOGS := $(BUILD)/logs

.PHONY: all synth floorplan scan_replace power_grid global_place scan_stitch detail_place place \
	check-floorplan check-design ci-flow picture picture-final views views-check-fails cts global_route detail_route route finish final gds signoff FORCE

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
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "flow: $(1) started"
	@start=$$$$(date +%s); \
	/usr/bin/time -f %M -o $(BUILD)/reports/$(1).kbytes $(PNR) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	echo "flow: $(1) took $$$$seconds s and $$$$(( $$$$(cat $(BUILD)/reports/$(1).kbytes) / 1024 )) MB"; \
	echo $$$$seconds > $(BUILD)/reports/$(1).seconds

$(1): $(BUILD)/$(2).odb
endef

# A level made by an ECO stage has no such stages: ECO_LEVEL=1 keeps them
# from its folder, so that its checks and views read its own final layout.
ifeq ($(ECO_LEVEL),)
$(eval $(call stage,floorplan,1_floorplan,$(NETLIST) flow/pins.tcl))
$(eval $(call stage,scan_replace,2_scan_replaced,$(BUILD)/1_floorplan.odb))
$(eval $(call stage,power_grid,3_power_grid,$(BUILD)/2_scan_replaced.odb))
$(eval $(call stage,global_place,4_global_place,$(BUILD)/3_power_grid.odb $(TIMING) flow/pins.tcl flow/spares.tcl))
$(eval $(call stage,scan_stitch,5_scan_stitched,$(BUILD)/4_global_place.odb $(TIMING)))
$(eval $(call stage,detail_place,6_placed,$(BUILD)/5_scan_stitched.odb $(TIMING)))
$(eval $(call stage,cts,7_cts,$(BUILD)/6_placed.odb $(TIMING) $(SHIFT_SDC)))
$(eval $(call stage,global_route,8_global_route,$(BUILD)/7_cts.odb $(TIMING) $(SHIFT_SDC)))
$(eval $(call stage,detail_route,9_route,$(BUILD)/8_global_route.odb $(TIMING)))
$(eval $(call stage,finish,final,$(BUILD)/9_route.odb $(TIMING)))

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

$(BUILD)/stitched.v $(BUILD)/scan_chains.txt: $(BUILD)/5_scan_stitched.odb
endif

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

# Prove the routed netlist against the scan-stitched netlist, which the
# target equiv proves against the RTL: the two steps prove the routed netlist
# against the RTL
.PHONY: equiv-routed
equiv-routed: $(BUILD)/final.v $(BUILD)/stitched.v
	$(MAKE) -f $(TOOLS_MK) equiv-netlists BUILD=$(BUILD) EQUIV_GOLDEN=$(BUILD)/stitched.v \
	    EQUIV_NETLIST=$(BUILD)/final.v EQUIV_DIR=$(BUILD)/equiv_routed

# Show that the second step fails on a routed netlist with the drivers of
# two output bits swapped
.PHONY: equiv-routed-fails
equiv-routed-fails: $(BUILD)/final.v $(BUILD)/stitched.v
	@mkdir -p $(BUILD)/faults
	python3 -c 'import re,sys; t=open(sys.argv[1]).read(); \
	    a=re.search(r"\.A\((\S+)\),\s*\.X\(m_axis_tdata\[2\]\)\)",t); b=re.search(r"\.A\((\S+)\),\s*\.X\(m_axis_tdata\[3\]\)\)",t); \
	    assert a and b, "no output buffers of m_axis_tdata[2] and [3]"; \
	    t=t[:a.start(1)]+b.group(1)+t[a.end(1):b.start(1)]+a.group(1)+t[b.end(1):] if a.start()<b.start() else sys.exit("unexpected order"); \
	    open(sys.argv[2],"w").write(t)' $(BUILD)/final.v $(BUILD)/faults/swapped.v
	if $(MAKE) -f $(TOOLS_MK) equiv-netlists BUILD=$(BUILD) EQUIV_GOLDEN=$(BUILD)/stitched.v \
	    EQUIV_NETLIST=$(BUILD)/faults/swapped.v EQUIV_DIR=$(BUILD)/faults/equiv_swapped EQUIV_WALL_S=600; then \
	    echo "equiv: the second step passed a netlist with two output drivers swapped"; exit 1; fi
	@echo "equiv: the second step failed on the swapped netlist, as it should"

picture: $(BUILD)/6_placed.odb
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=6_placed $(OPENROAD) flow/picture.tcl

route: detail_route

final: $(BUILD)/final.def $(BUILD)/final.v

# GDS
# The kit's cell and SRAM layouts are merged into the routed DEF. Views are
# taken from the platform first and from the kit's SRAM folder second.
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
view = $(firstword $(wildcard $(PLATFORM)/$(1) $(SRAM_KIT)/$(1)))
STREAM_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(call view,lef/$(macro).lef))
STREAM_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(call view,gds/$(macro).gds))
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(BUILD)/final.gds.key: $(BUILD)/final.def scripts/stream_gds.py FORCE
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/final.gds: $(BUILD)/final.gds.key
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "flow: stream started"
	@start=$$(date +%s); \
	/usr/bin/time -f %M -o $(BUILD)/reports/stream.kbytes $(LAYOUT_PYTHON) scripts/stream_gds.py \
	    --def $(BUILD)/final.def --top dewberry --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	    $(addprefix --lef ,$(STREAM_LEFS)) $(addprefix --gds ,$(STREAM_GDS)) --out $@ 2>&1 | tee $(LOGS)/stream.log; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "flow: stream took $$seconds s and $$(( $$(cat $(BUILD)/reports/stream.kbytes) / 1024 )) MB"; \
	echo $$seconds > $(BUILD)/reports/stream.seconds

gds: $(BUILD)/final.gds

# Routed picture
# The README shows the routed layout, shrunk to a small palette.
picture-final: $(BUILD)/final.def
	PICTURE_STAGE=final $(OPENROAD) flow/picture.tcl
	@mkdir -p doc/images
	convert $(BUILD)/pictures/final.png -resize 800x -colors 64 doc/images/layout.png
	@echo "picture: doc/images/layout.png, $$(( $$(stat -c %s doc/images/layout.png) / 1024 )) KB"

# Sign-off
# Every check of each level's sign-off configuration runs on its streamed
# layout, then each of the project's own checks and the hand-off views. The
# base comes first, then ECO 1 on the routed base and ECO 2 on the routed
# ECO 1. A failure at any level fails the target, after every level has run.
SIGNOFF_CONFIG ?= signoff/dewberry.toml
SIGNOFF_OUT ?= build/signoff_full
OWN_CHECKS ?= check-floorplan check-floorplan-final scan-shift-final xcheck clock-report clock-window margin-check equiv equiv-routed
ECO_OWN_CHECKS ?= check-floorplan-final scan-shift-final xcheck clock-report clock-window margin-check
# Checks of one level alone, after its clock report
eco1_OWN_CHECKS = eco1-clock-held
eco2_OWN_CHECKS =

.PHONY: signoff signoff-base signoff-eco1 signoff-eco2

signoff:
	@status=0; \
	for level in base eco1 eco2; do \
	    echo "signoff: level $$level"; \
	    $(MAKE) signoff-$$level || status=1; \
	done; \
	exit $$status

signoff-base: $(BUILD)/final.gds $(BUILD)/final.def $(NETLIST)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) || status=1; \
	for check in $(OWN_CHECKS); do \
	    echo "signoff: own check $$check"; \
	    $(MAKE) $$check || status=1; \
	done; \
	echo "signoff: hand-off views"; \
	$(MAKE) views || status=1; \
	exit $$status

# $(call eco_signoff,NAME)
define eco_signoff
signoff-$(1): $(1)
	@status=0; \
	signoff run signoff/dewberry_$(1).toml --out build/signoff_$(1) || status=1; \
	level="ECO_LEVEL=1 BUILD=build/$(1) CHECK_DIR=build/$(1)/checks CLOCK_SPEF_DIR=build/signoff_$(1)/parasitics \
	    FLOORPLAN_STAGE=../dewberry/1_floorplan XCHECK_RTL_DIR=build/$(1)/src/rtl \
	    XCHECK_NETLIST=build/$(1)/synth/dewberry.v SIGNOFF_OUT=build/signoff_$(1) $($(1)_RESERVES)"; \
	for check in $(ECO_OWN_CHECKS); do \
	    echo "signoff: own check $$$$check of $(1)"; \
	    $(MAKE) $$$$check $$$$level || status=1; \
	done; \
	for check in $($(1)_OWN_CHECKS); do \
	    echo "signoff: own check $$$$check"; \
	    $(MAKE) $$$$check || status=1; \
	done; \
	echo "signoff: own check $(1)-equiv"; \
	$(MAKE) $(1)-equiv || status=1; \
	echo "signoff: hand-off views of $(1)"; \
	$(MAKE) views $$$$level || status=1; \
	exit $$$$status
endef
$(eval $(call eco_signoff,eco1))
$(eval $(call eco_signoff,eco2))

# Hand-off views
# Each corner's timing view is written in a session of its own, from the
# functional constraints without their driving cells. The parasitics are
# copied from the sign-off run where it extracted this layout, and extracted
# with the platform's rules otherwise.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
VIEW_SDC := $(VIEWS)/model/dewberry_func.sdc
VIEW_FILES := $(VIEWS)/dewberry.gds $(VIEWS)/dewberry.v $(VIEWS)/dewberry.lef \
	$(VIEWS)/dewberry_func.sdc $(VIEWS)/dewberry_shift.sdc $(VIEWS)/dewberry_ports.tcl \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dewberry_$(corner).lib $(VIEWS)/dewberry_$(corner).spef)

views: $(VIEW_FILES)
	@echo "views: checking the Liberty views in OpenSTA and the abstract in OpenROAD"
	VIEW_TOP=dewberry VIEW_LIBS="$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dewberry_$(corner).lib)" \
	    sta -no_init -no_splash -exit flow/check_liberty.tcl 2>&1 | tee $(VIEWS)/check.log
	VIEW_TOP=dewberry VIEW_LEF=$(VIEWS)/dewberry.lef $(OPENROAD) flow/check_abstract.tcl 2>&1 | tee -a $(VIEWS)/check.log
	@! grep -q FAIL $(VIEWS)/check.log
	@echo "views: pins and port budgets at a small top level"
	python3 scripts/check_views.py --views $(VIEWS) --checks $(CHECK_DIR) --out $(VIEWS)/top

# Show that the top-level view check fails on an abstract with a pin on the wrong layer
views-check-fails:
	@mkdir -p $(VIEWS)/bad
	cp $(VIEWS)/*.lib $(VIEWS)/bad/
	sed '/^  PIN s_axis_tdata\[0\]$$/,/^  END/ s/LAYER Metal3 ;/LAYER Metal2 ;/' $(VIEWS)/dewberry.lef > $(VIEWS)/bad/dewberry.lef
	if python3 scripts/check_views.py --views $(VIEWS)/bad --checks $(CHECK_DIR) --out $(VIEWS)/bad/top \
	    > $(VIEWS)/bad/check.log 2>&1; then \
	    cat $(VIEWS)/bad/check.log; echo "views: the top-level check passed a pin on Metal2"; exit 1; fi
	grep FAIL $(VIEWS)/bad/check.log

$(VIEWS)/dewberry.gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/dewberry.v: $(BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/dewberry_%.sdc: constraints/dewberry_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/dewberry_ports.tcl: constraints/dewberry_ports.tcl
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/dewberry.lef: $(BUILD)/final.odb flow/abstract.tcl flow/settings.tcl
	@mkdir -p $(@D) $(LOGS)
	VIEW_LEF=$@ $(PNR) flow/abstract.tcl 2>&1 | tee $(LOGS)/abstract.log

# Drop the driving cells, which write_timing_model counts into every arc
$(VIEWS)/model/dewberry_ports.tcl: constraints/dewberry_ports.tcl
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@

$(VIEW_SDC): $(SDC) $(VIEWS)/model/dewberry_ports.tcl
	@mkdir -p $(@D)
	cp $< $@

# $(call view_corner,CORNER)
define view_corner
$(VIEWS)/dewberry_$(1).spef: $(BUILD)/final.odb flow/extract_view.tcl $(wildcard $(VIEW_SPEF_DIR)/$(1).spef)
	@mkdir -p $$(@D) $(LOGS)
	@if [ -f $(VIEW_SPEF_DIR)/$(1).spef ] && [ $(VIEW_SPEF_DIR)/$(1).spef -nt $(BUILD)/final.def ]; then \
	    echo "views: parasitics at $(1) from $(VIEW_SPEF_DIR)"; \
	    cp $(VIEW_SPEF_DIR)/$(1).spef $$@; \
	else \
	    echo "views: extracting the parasitics for $(1)"; \
	    VIEW_SPEF=$$@ $(PNR) flow/extract_view.tcl 2>&1 | tee $(LOGS)/extract_$(1).log; \
	fi

$(VIEWS)/dewberry_$(1).lib: $(VIEWS)/dewberry_$(1).spef $(VIEW_SDC) $(BUILD)/final.odb flow/timing_view.tcl flow/settings.tcl
	@mkdir -p $(LOGS)
	VIEW_CORNER=$(1) VIEW_SDC=$(VIEW_SDC) VIEW_SPEF=$$< VIEW_LIB=$$@ \
	    $(PNR) flow/timing_view.tcl 2>&1 | tee $(LOGS)/timing_view_$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))
