# Scan shift and four-state reset checks

BUILD ?= build/dewberry
RTL_FILES ?= $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))')
SIM_MK ?= tools/sim.mk
include $(SIM_MK)

CHECK_DIR ?= build/checks

.PHONY: scan-shift xcheck xcheck-rtl xcheck-netlist

# Scan shift through every chain of the stitched netlist, or of the routed one
# with SCAN_NETLIST=$(BUILD)/final.v
SCAN_NETLIST ?= $(BUILD)/stitched.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt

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
