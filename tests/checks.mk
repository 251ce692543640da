# Scan shift and four-state reset checks

BUILD ?= build/dewberry
RTL_FILES ?= $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))')
SIM_MK ?= tools/sim.mk
include $(SIM_MK)

CHECK_DIR ?= build/checks

.PHONY: scan-shift scan-shift-final xcheck xcheck-rtl xcheck-netlist

# Scan shift through every chain of the stitched netlist, or of the routed one
# with SCAN_NETLIST=$(BUILD)/final.v
SCAN_NETLIST ?= $(BUILD)/stitched.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt

scan-shift-final:
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD)/final.v

scan-shift:
	python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
	    --log $(CHECK_DIR)/scan_shift.log --timeout $(SIM_TIMEOUT_S) -- \
	    $(SIM_FOUR_STATE) scan_shift_tb tests/scan/scan_shift_tb.sv $(SIM_KIT_MODELS)

# Four-state reset check of the RTL and of the synthesized netlist
XCHECK_RTL_DIR ?= rtl
XCHECK_RTL ?= $(patsubst rtl/%,$(XCHECK_RTL_DIR)/%,$(RTL_FILES))
XCHECK_NETLIST ?= $(BUILD)/synth/dewberry.v

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	python3 scripts/sim_check.py --log $(CHECK_DIR)/xcheck_rtl.log --pass-line "XCHECK PASS" \
	    --timeout $(SIM_TIMEOUT_S) -- $(SIM_FOUR_STATE) xcheck_tb tests/xcheck/xcheck_tb.sv $(XCHECK_RTL) $(SIM_KIT_MODELS)

xcheck-netlist:
	python3 scripts/sim_check.py --log $(CHECK_DIR)/xcheck_netlist.log --pass-line "XCHECK PASS" \
	    --timeout $(SIM_TIMEOUT_S) -- $(SIM_FOUR_STATE) xcheck_tb tests/xcheck/xcheck_tb.sv $(XCHECK_NETLIST) $(SIM_KIT_MODELS)

# Cycle figures of the interface page and the specification (egress rate,
# latency, and the lag of STATUS, BLOCK_COUNT and DROP_COUNT behind events
# at the ports), measured on the RTL and compared with the stated values
.PHONY: latency-check latency-check-fails

LATENCY_RTL ?= $(XCHECK_RTL)

latency-check:
	python3 scripts/sim_check.py --log $(CHECK_DIR)/latency.log --pass-line "LATENCY PASS" \
	    --timeout $(SIM_TIMEOUT_S) -- $(SIM_FOUR_STATE) latency_tb tests/latency/latency_tb.sv $(LATENCY_RTL) \
	    $(SIM_KIT_MODELS)

# Show that the bench fails when every stated figure is one cycle off and
# reads are checked one edge late
latency-check-fails:
	@mkdir -p $(CHECK_DIR)
	if python3 scripts/sim_check.py --log $(CHECK_DIR)/latency_bad.log --pass-line "LATENCY PASS" \
	    --timeout $(SIM_TIMEOUT_S) -- $(SIM_FOUR_STATE) latency_tb tests/latency/latency_tb.sv $(LATENCY_RTL) \
	    $(SIM_KIT_MODELS) +expect_shift=1 +read_edge=2 > $(CHECK_DIR)/latency_bad.out 2>&1; then \
	    cat $(CHECK_DIR)/latency_bad.out; echo "latency: the bench passed figures one cycle off"; exit 1; fi
	grep -c "latency: FAIL .*stated" $(CHECK_DIR)/latency_bad.log
	grep -c "latency: FAIL read" $(CHECK_DIR)/latency_bad.log

# Clock insertion and spread of both trees at every corner of the final
# layout, on the parasitics that the sign-off run extracted
CLOCK_SPEF_DIR ?= build/signoff_full/parasitics
CLOCK_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CLOCK_SKEW_LIMIT_NS ?= 0.725
CLOCK_GAP_LIMIT_NS ?= 0.3625

.PHONY: clock-report $(addprefix clock-report-,$(CLOCK_CORNERS))

clock-report: $(addprefix clock-report-,$(CLOCK_CORNERS))

$(addprefix clock-report-,$(CLOCK_CORNERS)): clock-report-%:
	@mkdir -p $(CHECK_DIR)
	BUILD=$(BUILD) SDC=$(SDC) FINAL_CORNER=$* FINAL_SPEF=$(CLOCK_SPEF_DIR)/$*.spef \
	    CLOCK_REPORT=$(CHECK_DIR)/clock_$*.txt CLOCK_SKEW_LIMIT_NS=$(CLOCK_SKEW_LIMIT_NS) \
	    CLOCK_GAP_LIMIT_NS=$(CLOCK_GAP_LIMIT_NS) \
	    $(OPENROAD) scripts/clock_report.tcl > $(CHECK_DIR)/clock_$*.log 2>&1 \
	    || { tail -5 $(CHECK_DIR)/clock_$*.log; exit 1; }
	@cat $(CHECK_DIR)/clock_$*.txt

# Setup slack kept on the lane weight and posterior add stages, at the slow
# corner of the final layout with the sign-off parasitics
# Window for the arrival of axil_clk against clk at the pins, from the
# worst paths between the two clocks at every corner
.PHONY: clock-window clock-window-fails $(addprefix clock-window-,$(CLOCK_CORNERS))

clock-window: $(addprefix clock-window-,$(CLOCK_CORNERS))

$(addprefix clock-window-,$(CLOCK_CORNERS)): clock-window-%:
	@mkdir -p $(CHECK_DIR)
	BUILD=$(BUILD) SDC=$(SDC) FINAL_CORNER=$* FINAL_SPEF=$(CLOCK_SPEF_DIR)/$*.spef \
	    WINDOW_REPORT=$(CHECK_DIR)/window_$*.txt \
	    $(OPENROAD) scripts/clock_window.tcl > $(CHECK_DIR)/window_$*.log 2>&1 \
	    || { tail -5 $(CHECK_DIR)/window_$*.log; exit 1; }
	@cat $(CHECK_DIR)/window_$*.txt

# Show that the window report fails when axil_clk arrives 1 ns after clk,
# beyond the window, at the fast corner
clock-window-fails:
	@mkdir -p $(CHECK_DIR)/window_bad
	{ echo "source $(abspath $(SDC))"; echo "set_clock_latency -source 1.0 [get_clocks axil_clk]"; } \
	    > $(CHECK_DIR)/window_bad/late_axil_clk.sdc
	if BUILD=$(BUILD) SDC=$(CHECK_DIR)/window_bad/late_axil_clk.sdc FINAL_CORNER=fast_1p32V_m40C \
	    FINAL_SPEF=$(CLOCK_SPEF_DIR)/fast_1p32V_m40C.spef WINDOW_REPORT=$(CHECK_DIR)/window_bad/window.txt \
	    $(OPENROAD) scripts/clock_window.tcl > $(CHECK_DIR)/window_bad/window.log 2>&1; then \
	    cat $(CHECK_DIR)/window_bad/window.log; echo "window: the report passed a late axil_clk"; exit 1; fi
	grep "window: FAIL" $(CHECK_DIR)/window_bad/window.log

.PHONY: margin-check

WEIGHT_RESERVE_NS ?= 0.8
POSTERIOR_RESERVE_NS ?= 4.5

margin-check:
	@mkdir -p $(CHECK_DIR)
	BUILD=$(BUILD) SDC=$(SDC) FINAL_CORNER=slow_1p08V_125C \
	    FINAL_SPEF=$(CLOCK_SPEF_DIR)/slow_1p08V_125C.spef MARGIN_REPORT=$(CHECK_DIR)/margins.txt \
	    WEIGHT_RESERVE_NS=$(WEIGHT_RESERVE_NS) POSTERIOR_RESERVE_NS=$(POSTERIOR_RESERVE_NS) \
	    $(OPENROAD) scripts/margin_check.tcl > $(CHECK_DIR)/margins.log 2>&1 \
	    || { tail -5 $(CHECK_DIR)/margins.log; exit 1; }
	@cat $(CHECK_DIR)/margins.txt

# Outline, keep-out, pins, macros and layers of the routed layout
.PHONY: check-floorplan-final

FLOORPLAN_STAGE ?= 1_floorplan

check-floorplan-final:
	$(OPENROAD) -python scripts/check_floorplan.py --build $(BUILD) --floorplan $(FLOORPLAN_STAGE) --placed final --routed
	$(or $(PYTHON_EXE),python3) scripts/check_gds_layers.py --gds $(BUILD)/final.gds

# Show that the GDS layer check fails on a TopMetal2 box added to the final GDS
.PHONY: check-gds-layers-fails
check-gds-layers-fails:
	@mkdir -p $(CHECK_DIR)
	$(or $(PYTHON_EXE),python3) -c 'import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
	    layout.cell("dewberry").shapes(layout.layer(134, 0)).insert(db.DBox(100, 100, 110, 160)); layout.write(sys.argv[2])' \
	    $(BUILD)/final.gds $(CHECK_DIR)/topmetal2.gds
	if $(or $(PYTHON_EXE),python3) scripts/check_gds_layers.py --gds $(CHECK_DIR)/topmetal2.gds \
	    > $(CHECK_DIR)/topmetal2.log 2>&1; then \
	    cat $(CHECK_DIR)/topmetal2.log; echo "check: the GDS layer check passed a TopMetal2 shape"; exit 1; fi
	cat $(CHECK_DIR)/topmetal2.log
