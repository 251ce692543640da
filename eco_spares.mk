# ECO 2 as a metal-only change
# The LLR format patch, mapped onto the spare cell types, is wired from the
# spare cells of the routed ECO 1 database. Cells, places and the base layers
# stay as they are; the changed nets are routed around the held wires of all
# others (flow/eco_spares*.tcl, scripts/def_hold.py).

ECO2M_BUILD ?= build/eco2
ECO2M_START ?= $(ECO1_BUILD)
ECO2M_ROUNDS ?= 3
TECH_LEF = $(PLATFORM)/lef/sg13g2_tech.lef

.PHONY: eco2 eco2-gds eco2-equiv eco2-equiv-routed eco2-equiv-routed-fails eco2-scan-shift eco2-timing-checks \
	eco2-spare-map

# Describe the mapped patch for the stage
$(ECO2M_BUILD)/spare_patch.tcl: $(LLR_PATCH_MAPPED) $(LLR_PATCH_TAPS) scripts/spare_patch.py
	@mkdir -p $(@D)
	python3 scripts/spare_patch.py --mapped $(LLR_PATCH_MAPPED) --taps $(LLR_PATCH_TAPS) --out $@

$(ECO2M_BUILD)/eco.key: $(ECO2M_START)/final.odb $(ECO2M_BUILD)/spare_patch.tcl flow/eco_spares.tcl \
	    flow/eco_spares_route.tcl flow/eco_spares_finish.tcl flow/eco_settings.tcl scripts/def_hold.py flow/setup.tcl \
	    flow/settings.tcl constraints/dewberry_margins_eco2.sdc constraints/dewberry_func.sdc constraints/dewberry_shift.sdc FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Wire the spares, route the changed nets in rounds, splice and finish
# A round that runs into held wires at pins gives those nets up to the next
# round's route, which the stage lists.
ECO2M_ENV = BUILD=$(ECO2M_BUILD) MARGINS_SDC=constraints/dewberry_margins_eco2.sdc

$(ECO2M_BUILD)/final.odb: $(ECO2M_BUILD)/eco.key
	@mkdir -p $(ECO2M_BUILD)/logs $(ECO2M_BUILD)/reports
	@echo "flow: eco2 started"
	@start=$$(date +%s); \
	$(ECO2M_ENV) ECO_START=$(ECO2M_START)/final.odb ECO_PATCH=$(ECO2M_BUILD)/spare_patch.tcl \
	    $(PNR) flow/eco_spares.tcl 2>&1 | tee $(ECO2M_BUILD)/logs/eco2.log; \
	cp $(ECO2M_BUILD)/eco_changed_nets.txt $(ECO2M_BUILD)/eco_route_nets.txt; \
	: > $(ECO2M_BUILD)/reports/eco_yielded_nets.txt; \
	round=1; \
	while :; do \
	    python3 scripts/def_hold.py hold --def $(ECO2M_BUILD)/eco_patched.def --tech-lef $(TECH_LEF) \
	        --nets $(ECO2M_BUILD)/eco_route_nets.txt --out $(ECO2M_BUILD)/eco_scratch.def; \
	    $(ECO2M_ENV) $(PNR) flow/eco_spares_route.tcl 2>&1 | tee $(ECO2M_BUILD)/logs/eco2_route_$$round.log; \
	    status=0; \
	    python3 scripts/def_hold.py conflicts --drc $(ECO2M_BUILD)/reports/eco_route_drc.rpt \
	        --nets $(ECO2M_BUILD)/eco_route_nets.txt --yielded $(ECO2M_BUILD)/reports/eco_yielded_nets.txt || status=$$?; \
	    if [ $$status -eq 0 ]; then break; fi; \
	    if [ $$status -ne 3 ] || [ $$round -ge $(ECO2M_ROUNDS) ]; then \
	        echo "flow: the changed nets still run into held wires after $$round rounds"; exit 1; fi; \
	    round=$$((round + 1)); \
	done; \
	python3 scripts/def_hold.py splice --def $(ECO2M_BUILD)/eco_patched.def --routed $(ECO2M_BUILD)/eco_scratch_routed.def \
	    --nets $(ECO2M_BUILD)/eco_route_nets.txt --out $(ECO2M_BUILD)/eco_spliced.def; \
	$(ECO2M_ENV) $(PNR) flow/eco_spares_finish.tcl 2>&1 | tee $(ECO2M_BUILD)/logs/eco2_finish.log; \
	echo "flow: eco2 took $$(( $$(date +%s) - start )) s in $$round route rounds"

$(ECO2M_BUILD)/final.def $(ECO2M_BUILD)/final.v: $(ECO2M_BUILD)/final.odb

# The chains are those of the start
$(ECO2M_BUILD)/scan_chains.txt: $(ECO2M_START)/scan_chains.txt
	cp $< $@

$(ECO2M_BUILD)/final.gds.key: $(ECO2M_BUILD)/final.def scripts/stream_gds.py FORCE
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2M_BUILD)/final.gds: $(ECO2M_BUILD)/final.gds.key
	@echo "flow: stream of eco2 started"
	$(LAYOUT_PYTHON) scripts/stream_gds.py --def $(ECO2M_BUILD)/final.def --top dewberry --tech $(PLATFORM)/sg13g2.lyt \
	    --map $(PLATFORM)/sg13g2.map $(addprefix --lef ,$(STREAM_LEFS)) $(addprefix --gds ,$(STREAM_GDS)) \
	    --out $@ 2>&1 | tee $(ECO2M_BUILD)/logs/stream.log

# The level also needs the ECO 2 sources and synthesized netlist, which its
# sign-off and reset check read, and the ECO 1 netlist with the patch, which
# its sign-off compares the routed netlist with
eco2: $(ECO2M_BUILD)/final.gds $(ECO2M_BUILD)/scan_chains.txt build/eco2/src/design.json $(ECO2_NETLIST) \
	    $(LLR_PATCH_NETLIST)
eco2-gds: $(ECO2M_BUILD)/final.gds

# Prove the routed netlist in three steps: the ECO 2 synthesized netlist
# against the ECO 2 RTL (eco2-equiv-synth), the patched netlist against that
# (eco2-equiv-patch), then the routed netlist against the patched one
eco2-equiv: eco2-equiv-patch eco2-equiv-routed

eco2-equiv-routed: $(ECO2M_BUILD)/final.v $(LLR_PATCH_NETLIST)
	$(MAKE) -f tools/tools.mk equiv-netlists BUILD=$(ECO2M_BUILD) EQUIV_GOLDEN=$(LLR_PATCH_NETLIST) \
	    EQUIV_NETLIST=$(ECO2M_BUILD)/final.v EQUIV_DIR=$(ECO2M_BUILD)/equiv_routed

# Show once that the second step fails on a routed netlist with two output
# drivers swapped
eco2-equiv-routed-fails: $(ECO2M_BUILD)/final.v $(LLR_PATCH_NETLIST)
	@mkdir -p $(ECO2M_BUILD)/faults
	python3 -c 'import re,sys; t=open(sys.argv[1]).read(); \
	    a=re.search(r"\.A\((\S+)\),\s*\.X\(m_axis_tdata\[2\]\)\)",t); b=re.search(r"\.A\((\S+)\),\s*\.X\(m_axis_tdata\[3\]\)\)",t); \
	    assert a and b, "no output buffers of m_axis_tdata[2] and [3]"; \
	    t=t[:a.start(1)]+b.group(1)+t[a.end(1):b.start(1)]+a.group(1)+t[b.end(1):] if a.start()<b.start() else sys.exit("unexpected order"); \
	    open(sys.argv[2],"w").write(t)' $(ECO2M_BUILD)/final.v $(ECO2M_BUILD)/faults/swapped.v
	if $(MAKE) -f tools/tools.mk equiv-netlists BUILD=$(ECO2M_BUILD) EQUIV_GOLDEN=$(LLR_PATCH_NETLIST) \
	    EQUIV_NETLIST=$(ECO2M_BUILD)/faults/swapped.v EQUIV_DIR=$(ECO2M_BUILD)/faults/equiv_swapped EQUIV_WALL_S=600; then \
	    echo "equiv: the second step passed a netlist with two output drivers swapped"; exit 1; fi
	@echo "equiv: the second step failed on the swapped netlist, as it should"

# Map of the spare cells of each level
SPARE_MAPS = runs/spares/base.csv runs/spares/eco1.csv runs/spares/eco2.csv
runs/spares/base.csv: $(BUILD)/final.odb flow/spare_map.tcl
runs/spares/eco1.csv: $(ECO1_BUILD)/final.odb flow/spare_map.tcl
runs/spares/eco2.csv: $(ECO2M_BUILD)/final.odb flow/spare_map.tcl
$(SPARE_MAPS):
	@mkdir -p $(@D)
	SPARE_DB=$< SPARE_MAP=$@ $(PNR) flow/spare_map.tcl

spare-maps: $(SPARE_MAPS)

# Shift through every chain and time the clocks and margins, as for ECO 1
eco2-scan-shift: $(ECO2M_BUILD)/final.v $(ECO2M_BUILD)/scan_chains.txt
	$(MAKE) scan-shift-final BUILD=$(ECO2M_BUILD) CHECK_DIR=$(ECO2M_BUILD)/checks

eco2-timing-checks: $(ECO2M_BUILD)/final.def
	$(MAKE) clock-report margin-check BUILD=$(ECO2M_BUILD) CLOCK_SPEF_DIR=$(ECO2M_BUILD)/parasitics \
	    CHECK_DIR=$(ECO2M_BUILD)/checks $(eco2_RESERVES)

# Show once that the ECO 1 stage stops when its sweep of dead gates reaches
# a spare cell: the probe puts a spare gate's output among the nets that lost
# their loads
ECO_SWEEP_PROBE_CELL ?= spare_lane00_nand2_1_0

eco1-sweep-fails: $(ECO1_BUILD)/final.odb
	@mkdir -p build/eco1_probe/reports
	if BUILD=build/eco1_probe MARGINS_SDC=constraints/dewberry_margins_eco1.sdc ECO_START=$(BUILD)/final.odb \
	    ECO_START_CHAINS=$(BUILD)/scan_chains.txt ECO_PATCH=$(ECO1_BUILD)/patch/patch.tcl \
	    ECO_SPEF_DIR=$(ECO1_SPEF_DIR) ECO_SWEEP_PROBE=$(ECO_SWEEP_PROBE_CELL) \
	    $(PNR) flow/eco1.tcl > build/eco1_probe/stage.log 2>&1; then \
	    echo "check: the ECO 1 stage went on past a swept spare cell"; exit 1; fi
	grep "the sweep reached spare cell $(ECO_SWEEP_PROBE_CELL)" build/eco1_probe/stage.log
	@echo "check: the ECO 1 stage stopped at the spare cell, as it must"

# The routed netlist against the ECO 2 RTL in one job, a listed miss as for
# ECO 1: product bits of the lane multipliers stay undecided
eco2-equiv-direct: $(ECO2M_BUILD)/final.v
	$(MAKE) -f tools/tools.mk equiv BUILD=$(ECO2M_BUILD) RTL_FILES="$(call ECO_RTL,eco2)" EQUIV_NETLIST=$(ECO2M_BUILD)/final.v \
	    EQUIV_STAGES=none EQUIV_WALL_S=7200
