# ECO layout stages
# ECO 1 is made on the signed-off base layout, ECO 2 on ECO 1's. Each stage
# copies the changed cones of its revision's netlist into the start's
# database, places and routes them, and writes the final views and GDS.

ECO1_BUILD ?= build/eco1
ECO2_BUILD ?= build/eco2
ECO1_NETLIST ?= $(ECO1_BUILD)/synth/dewberry.v
ECO2_NETLIST ?= $(ECO2_BUILD)/synth/dewberry.v
ECO_BASE ?= build/dewberry
ECO_BASE_NETLIST ?= $(ECO_BASE)/synth/dewberry.v

# The start's timing is read from parasitics extracted from it: ECO 1 takes
# the base sign-off run's, and ECO 2 the extraction that the ECO 1 stage
# writes, so that ECO 2 does not wait for ECO 1's sign-off.
ECO1_SPEF_DIR ?= build/signoff_full/parasitics
ECO2_SPEF_DIR ?= $(ECO1_BUILD)/parasitics
ECO_CORNER_SPEFS = $(wildcard $(1)/slow_1p08V_125C.spef $(1)/fast_1p32V_m40C.spef)

ECO_LIBERTY = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(call view,lib/$(macro)_slow_1p08V_125C.lib))
ECO_FILES = flow/eco_steps.tcl flow/eco_settings.tcl scripts/eco_patch.py flow/setup.tcl flow/settings.tcl \
	constraints/dewberry_func.sdc constraints/dewberry_shift.sdc \
	constraints/dewberry_ports.tcl
ECO_RTL = $(shell python3 scripts/eco_sources.py --files build/$(1)/src/design.json)

.PHONY: eco1-frozen eco1 eco1-gds eco1-equiv eco1-equiv-synth \
	eco1-equiv-routed eco1-equiv-direct eco1-scan-shift \
	eco1-timing-checks

# Setup reserves that each revision still keeps for later changes: ECO 1
# spends the lane weight stage's, ECO 2 the posterior add stage's
eco1_RESERVES = WEIGHT_RESERVE_NS=0 POSTERIOR_RESERVE_NS=4.5
eco2_RESERVES = WEIGHT_RESERVE_NS=0 POSTERIOR_RESERVE_NS=0

eco1_FROZEN_REASON = ECO 1 is made on the routed and signed-off base database, and its clock tree and placement are kept
eco2_FROZEN_REASON = ECO 2 is made on the routed ECO 1 database, and its clock tree and placement are kept

# $(call eco_layout,NAME,BUILD,START,START_NETLIST,NETLIST,SPEF_DIR,FROZEN)
# The stage is left out where BUILD is the ECO's own folder, as in the
# synthesis of its revision, so that the base's stage rules own that folder.
# A FROZEN start, the signed-off base, is hashed into the key but is no
# prerequisite, so that make never rebuilds the base from a later source.
ECO_START_FILES = $(1)/final.odb $(1)/final.v $(1)/scan_chains.txt $(2)

define eco_layout
ifneq ($(BUILD),$(2))
$(2)/eco.key: $(if $(7),,$(call ECO_START_FILES,$(3),$(4))) $(5) flow/$(1).tcl constraints/dewberry_margins_$(1).sdc $(ECO_FILES) \
	    $(call ECO_CORNER_SPEFS,$(6)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) $(if $(7),$(call ECO_START_FILES,$(3),$(4))) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/final.odb: $(2)/eco.key
	@mkdir -p $(2)/logs $(2)/reports $(2)/patch
	@echo "flow: $(1) started"
	@start=$$$$(date +%s); \
	python3 scripts/eco_patch.py --start-synth $(4) --new-synth $(5) --start-netlist $(3)/final.v \
	    $$(addprefix --liberty ,$$(ECO_LIBERTY)) --prefix $(1) --work $(2)/patch \
	    --tcl $(2)/patch/patch.tcl --report $(2)/patch/patch.json 2>&1 | tee $(2)/logs/$(1)_patch.log; \
	BUILD=$(2) MARGINS_SDC=constraints/dewberry_margins_$(1).sdc ECO_START=$(3)/final.odb ECO_START_CHAINS=$(3)/scan_chains.txt ECO_PATCH=$(2)/patch/patch.tcl \
	    ECO_SPEF_DIR=$(6) /usr/bin/time -f %M -o $(2)/reports/$(1).kbytes $$(PNR) flow/$(1).tcl 2>&1 \
	    | tee $(2)/logs/$(1).log; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	echo "flow: $(1) took $$$$seconds s and $$$$(( $$$$(cat $(2)/reports/$(1).kbytes) / 1024 )) MB"; \
	echo $$$$seconds > $(2)/reports/$(1).seconds
	@echo "flow: comparing every endpoint of $(2)/final.v with $(5)"
	@mkdir -p $(2)/compare
	python3 scripts/eco_patch.py --check $(2)/final.v --new-synth $(5) $$(addprefix --liberty ,$$(ECO_LIBERTY)) \
	    --work $(2)/compare 2>&1 | tee $(2)/logs/$(1)_compare.log

$(2)/final.def $(2)/final.v $(2)/scan_chains.txt: $(2)/final.odb

# Stream with the base's script and views
$(2)/final.gds.key: $(2)/final.def scripts/stream_gds.py FORCE
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/final.gds: $(2)/final.gds.key
	@echo "flow: stream of $(1) started"
	@start=$$$$(date +%s); \
	$$(LAYOUT_PYTHON) scripts/stream_gds.py --def $(2)/final.def --top dewberry --tech $$(PLATFORM)/sg13g2.lyt \
	    --map $$(PLATFORM)/sg13g2.map $$(addprefix --lef ,$$(STREAM_LEFS)) $$(addprefix --gds ,$$(STREAM_GDS)) \
	    --out $$@ 2>&1 | tee $(2)/logs/stream.log; \
	echo "flow: stream of $(1) took $$$$(( $$$$(date +%s) - start )) s"

$(1): $(2)/final.gds
$(1)-gds: $(2)/final.gds

# Prove the routed netlist against the revision's RTL, in two steps of the
# equivalence job: the synthesized netlist against the RTL, then the routed
# netlist against that same synthesized netlist. Each step shows that every
# behaviour of its candidate from power-up is one of its golden's (mode
# replace, scan_en held at 0), and that relation carries over from step to
# step, so the two steps prove the routed netlist against the RTL.
$(1)-equiv: $(1)-equiv-synth $(1)-equiv-routed

# The synthesized netlist against the RTL, with the synthesis stages as hints
$(1)-equiv-synth: $(2)/synth/dewberry.v
	$$(MAKE) -f tools/tools.mk equiv BUILD=$(2) RTL_FILES="$$(call ECO_RTL,$(1))" EQUIV_NETLIST=$(2)/synth/dewberry.v \
	    EQUIV_DIR=$(2)/equiv_synth

# The routed netlist against the synthesized netlist
$(1)-equiv-routed: $(2)/final.v $(2)/synth/dewberry.v
	$$(MAKE) -f tools/tools.mk equiv-netlists BUILD=$(2) RTL_FILES="$$(call ECO_RTL,$(1))" \
	    EQUIV_GOLDEN=$(2)/synth/dewberry.v EQUIV_NETLIST=$(2)/final.v EQUIV_DIR=$(2)/equiv_routed

# The routed netlist against the RTL in one job, a listed miss: product bits
# of the lane multipliers stay undecided (runs/equiv-1.rst), so the job gets
# the full two hours.
$(1)-equiv-direct: $(2)/final.v
	$$(MAKE) -f tools/tools.mk equiv BUILD=$(2) RTL_FILES="$$(call ECO_RTL,$(1))" EQUIV_NETLIST=$(2)/final.v \
	    EQUIV_WALL_S=7200

# Write the frozen table of the revision's sign-off from the stage's changes
$(1)-frozen: $(2)/final.odb scripts/frozen_table.py
	python3 scripts/frozen_table.py --changes $(2)/reports/eco_changes.txt --start $(3)/final.def --name $(1) \
	    --reason "$$($(1)_FROZEN_REASON)" --out signoff/dewberry_$(1).frozen.toml

# Shift through every chain of the routed netlist
$(1)-scan-shift: $(2)/final.v $(2)/scan_chains.txt
	$$(MAKE) scan-shift-final BUILD=$(2) CHECK_DIR=$(2)/checks

# Clock arrivals and stage margins on the stage's own extraction
$(1)-timing-checks: $(2)/final.def
	$$(MAKE) clock-report margin-check BUILD=$(2) CLOCK_SPEF_DIR=$(2)/parasitics CHECK_DIR=$(2)/checks \
	    $$($(1)_RESERVES)
endif
endef

# The clock wires of ECO 1
# ECO 1's router holds the wires of every clock net of the base, and the
# clock nets that took new sinks keep theirs and gain new branches alone.
# The check compares the clock nets of both layouts and fails on any other
# change; it also gives the arrival shift at the slow corner, from each
# level's clock report on its sign-off parasitics.
CLOCK_HELD_CORNER = slow_1p08V_125C
BASE_CHECK_DIR ?= build/checks
.PHONY: eco1-clock-held
eco1-clock-held:
	@mkdir -p $(ECO1_BUILD)/checks
	python3 scripts/clock_shift.py --before-def $(ECO_BASE)/final.def --after-def $(ECO1_BUILD)/final.def \
	    --before-arrivals $(BASE_CHECK_DIR)/clock_$(CLOCK_HELD_CORNER).arrivals.tsv \
	    --after-arrivals $(ECO1_BUILD)/checks/clock_$(CLOCK_HELD_CORNER).arrivals.tsv --require-held \
	    | tee $(ECO1_BUILD)/checks/clock_held.txt

# Show that the check fails on ECO 1's layout with one wire of the clock
# root moved by two tracks
.PHONY: eco1-clock-held-fails
eco1-clock-held-fails:
	@mkdir -p $(ECO1_BUILD)/checks
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    net = re.search(r"\n\s*- clknet_0_clk .*?;", text, re.S); \
	    wire = re.search(r"NEW Metal\d \( (\d+) (\d+) \) \( \* \d+ \)", net.group(0)); \
	    moved = wire.group(0).replace(f"( {wire.group(1)} ", f"( {int(wire.group(1)) + 960} ", 1); \
	    open(sys.argv[2], "w").write(text[:net.start()] + net.group(0).replace(wire.group(0), moved, 1) + text[net.end():])' \
	    $(ECO1_BUILD)/final.def $(ECO1_BUILD)/checks/clock_moved.def
	if python3 scripts/clock_shift.py --before-def $(ECO_BASE)/final.def --after-def $(ECO1_BUILD)/checks/clock_moved.def \
	    --before-arrivals $(BASE_CHECK_DIR)/clock_$(CLOCK_HELD_CORNER).arrivals.tsv \
	    --after-arrivals $(ECO1_BUILD)/checks/clock_$(CLOCK_HELD_CORNER).arrivals.tsv --require-held \
	    > $(ECO1_BUILD)/checks/clock_moved.log 2>&1; then \
	    cat $(ECO1_BUILD)/checks/clock_moved.log; echo "check: the clock wire check passed a moved clock wire"; exit 1; fi
	grep -A2 "same sinks and other wiring" $(ECO1_BUILD)/checks/clock_moved.log; tail -1 $(ECO1_BUILD)/checks/clock_moved.log

# The revisions' netlists come from their synthesis targets
ifneq ($(BUILD),$(ECO1_BUILD))
ifeq ($(ECO1_NETLIST),build/eco1/synth/dewberry.v)
$(ECO1_NETLIST): FORCE
	$(MAKE) eco1-synth
endif
endif
ifneq ($(BUILD),$(ECO2_BUILD))
ifeq ($(ECO2_NETLIST),build/eco2/synth/dewberry.v)
$(ECO2_NETLIST): FORCE
	$(MAKE) eco2-synth
endif
endif

$(eval $(call eco_layout,eco1,$(ECO1_BUILD),$(ECO_BASE),$(ECO_BASE_NETLIST),$(ECO1_NETLIST),$(ECO1_SPEF_DIR),frozen))
# ECO 2 is made from the spare cells as a metal-only change (eco_spares.mk)

# LLR format patch on spare cells
# ECO 2 as a metal-only change: the patch is mapped onto the spare cell types,
# wired into the ECO 1 synthesized netlist at its taps, proved against the
# ECO 2 RTL and simulated case by case against the patch's RTL.
LLR_PATCH_DIR = $(PATCH_DIR)
LLR_PATCH_TAPS ?= eco/eco2/llr_patch.taps
LLR_PATCH_MAPPED = $(LLR_PATCH_DIR)/mapped.v
LLR_PATCH_NETLIST = $(LLR_PATCH_DIR)/patched.v
LLR_PATCH_SEED ?= 1

.PHONY: eco2-patch-map eco2-patched-netlist eco2-equiv-patch eco2-equiv-patch-fails eco2-patch-cases \
	eco2-patch-cases-fails

eco2-patch-map:
	$(MAKE) -f tools/tools.mk map-patch PATCH_DIR=$(LLR_PATCH_DIR)

# Wire the mapped patch into the ECO 1 netlist
# The ECO 1 netlist is read as it stands and is no prerequisite, so that this
# never synthesizes ECO 1 again; the patched netlist is written on every call.
$(LLR_PATCH_NETLIST): $(LLR_PATCH_MAPPED) $(LLR_PATCH_TAPS) scripts/llr_patch.py FORCE
	@test -f $(ECO1_NETLIST) || { echo "llr_patch: no $(ECO1_NETLIST), run make eco1-synth"; exit 1; }
	python3 scripts/llr_patch.py apply --netlist $(ECO1_NETLIST) --mapped $(LLR_PATCH_MAPPED) --taps $(LLR_PATCH_TAPS) \
	    $(addprefix --liberty ,$(ECO_LIBERTY)) --out $@

eco2-patched-netlist: $(LLR_PATCH_NETLIST)

# Prove the patched netlist against the ECO 2 RTL, in two steps of the
# equivalence job: the ECO 2 synthesized netlist against the RTL, with its
# synthesis stages as hints (eco2-equiv-synth), then the patched netlist
# against that synthesized netlist (eco2-equiv-patch). The ECO 2 synthesis
# follows ECO 1's, so the two netlists differ only where the patch lies. The
# single job from the RTL to the patched netlist had no hints that serve and
# did not end on release 2.0 (12 compare points undecided in 1,800 s). The
# ECO 2 netlist is read as it stands, so -o keeps it from being rebuilt.
.PHONY: eco2-equiv-synth
eco2-equiv-synth: $(ECO2_NETLIST) build/eco2/src/design.json
	$(MAKE) -f tools/tools.mk equiv -o $(ECO2_NETLIST) BUILD=$(ECO2_BUILD) RTL_FILES="$(call ECO_RTL,eco2)" \
	    EQUIV_NETLIST=$(ECO2_NETLIST) EQUIV_DIR=$(ECO2_BUILD)/equiv_synth

LLR_PATCH_EQUIV = $(MAKE) -f tools/tools.mk equiv-netlists -o $(ECO2_NETLIST) BUILD=$(ECO2_BUILD) \
	EQUIV_GOLDEN=$(ECO2_NETLIST)

eco2-equiv-patch: eco2-equiv-synth $(LLR_PATCH_NETLIST)
	$(LLR_PATCH_EQUIV) EQUIV_NETLIST=$(LLR_PATCH_NETLIST) EQUIV_DIR=$(ECO2_BUILD)/equiv_patch

# Show that the second step fails on the patched netlist with one patch gate
# changed. The gate that drives bit 1 of the i half turns from NOR into
# NAND, which the exact halves of the cases already show.
LLR_PATCH_SWAP = --master sg13g2_nand2_1 $(addprefix --liberty ,$(ECO_LIBERTY))

eco2-equiv-patch-fails: $(LLR_PATCH_NETLIST) $(ECO2_NETLIST)
	python3 scripts/llr_patch.py swap --netlist $(LLR_PATCH_NETLIST) --driver eco2_patch_net_post_i_1 \
	    --prefix eco2_spare_patch_ $(LLR_PATCH_SWAP) --out $(LLR_PATCH_DIR)/patched_swapped.v
	if $(LLR_PATCH_EQUIV) EQUIV_NETLIST=$(LLR_PATCH_DIR)/patched_swapped.v EQUIV_DIR=$(ECO2_BUILD)/equiv_patch_fails \
	    EQUIV_WALL_S=600; then \
	    echo "check: the proof passed a patched netlist with a changed gate"; exit 1; fi
	@echo "check: the proof failed on the changed gate, as it must"

# Simulate the mapped patch against its RTL, renamed, and the bench's arithmetic
$(LLR_PATCH_DIR)/llr_patch_rtl.sv: eco/eco2/llr_patch.sv
	mkdir -p $(@D)
	sed 's/^module dwb_llr_patch\b/module dwb_llr_patch_rtl/' $< > $@

LLR_PATCH_CASES = $(MAKE) -f tools/sim.mk sim-bench SIM_BENCH_TOP=llr_patch_tb SIM_BENCH_PASS="LLR PATCH PASS" \
	SIM_BENCH_ARGS=+seed=$(LLR_PATCH_SEED)

eco2-patch-cases: $(LLR_PATCH_MAPPED) $(LLR_PATCH_DIR)/llr_patch_rtl.sv
	$(LLR_PATCH_CASES) SIM_BENCH_FILES="eco/eco2/llr_patch_tb.sv $(LLR_PATCH_DIR)/llr_patch_rtl.sv $(LLR_PATCH_MAPPED)" \
	    SIM_BENCH_LOG=$(LLR_PATCH_DIR)/cases.log

# Show that the cases fail on the mapped patch with one gate changed
eco2-patch-cases-fails: $(LLR_PATCH_MAPPED) $(LLR_PATCH_DIR)/llr_patch_rtl.sv
	python3 scripts/llr_patch.py swap --netlist $(LLR_PATCH_MAPPED) --driver "post_i[1]" $(LLR_PATCH_SWAP) \
	    --out $(LLR_PATCH_DIR)/mapped_swapped.v
	if $(LLR_PATCH_CASES) SIM_BENCH_LOG=$(LLR_PATCH_DIR)/cases_fails.log \
	    SIM_BENCH_FILES="eco/eco2/llr_patch_tb.sv $(LLR_PATCH_DIR)/llr_patch_rtl.sv $(LLR_PATCH_DIR)/mapped_swapped.v"; then \
	    echo "check: the cases passed a mapped patch with a changed gate"; exit 1; fi
	@echo "check: the cases failed on the changed gate, as they must"
