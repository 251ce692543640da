# Continuous integration

SIGNOFF_CONFIG := signoff/dewberry.toml
CI_OUT := build/ci

.PHONY: ci ci-model ci-latency ci-signoff ci-early ci-check-fails ci-eco1 ci-eco2 ci-eco-patch-fails ci-llr-patch

ci: ci-model ci-latency ci-signoff ci-flow equiv ci-early ci-check-fails ci-eco1 ci-eco2 ci-eco-patch-fails ci-llr-patch
	@echo "ci: every step passed"

# Reference model and generated cases
ci-model:
	@echo "ci: reference model tests"
	python3 model/test_model.py
	python3 model/gen_cases.py --check
	python3 model/gen_cases.py --check --revision eco1
	python3 model/gen_cases.py --check --revision eco2

# Cycle figures of the documents on the RTL, and the bench on wrong figures
ci-latency:
	@echo "ci: latency and register lag figures"
	$(MAKE) latency-check latency-check-fails

# Testbench, coverage and mutants on the RTL
ci-signoff:
	@echo "ci: sign-off of the RTL and testbench"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff

# Constraints of every mode on the stitched placement
ci-early: $(BUILD)/5_scan_stitched.odb
	@echo "ci: early sign-off of the constraints on the placed design"
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_scan_stitched.def --out $(CI_OUT)/early

# Show that the floorplan check fails on a pin moved off its edge
ci-check-fails: $(BUILD)/5_scan_stitched.odb
	@echo "ci: floorplan check on a layout with a misplaced pin, which must fail"
	@mkdir -p $(CI_OUT)
	sed '/^    - s_axis_tdata\[0\] + NET/,/PLACED/ s/PLACED ( [0-9-]* [0-9-]* )/PLACED ( 100000 0 )/' \
	    $(BUILD)/5_scan_stitched.def > $(CI_OUT)/moved_pin.def
	if $(OPENROAD) -python scripts/check_floorplan.py --build $(BUILD) --placed 5_scan_stitched \
	    --placed-def $(CI_OUT)/moved_pin.def > $(CI_OUT)/moved_pin.log 2>&1; then \
	    cat $(CI_OUT)/moved_pin.log; echo "ci: the floorplan check passed a misplaced pin"; exit 1; fi
	grep "s_axis_tdata\[0\]" $(CI_OUT)/moved_pin.log

# Testbench, coverage, mutants and early sign-off of each ECO revision, on
# its patched RTL and its synthesized netlist
ci-eco1 ci-eco2: ci-%: %-synth
	@echo "ci: sign-off of the $* revision's RTL and testbench"
	signoff run signoff/dewberry_$*.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/$*
	@echo "ci: early sign-off of the $* revision's synthesized netlist"
	signoff run signoff/dewberry_$*.toml --early build/$*/synth/dewberry.v --out $(CI_OUT)/$*_early

# Show that a patch that no longer applies exactly stops the ECO build
ci-eco-patch-fails:
	@echo "ci: ECO 1 sources from a patch with a changed context line, which must fail"
	rm -rf $(CI_OUT)/bad_eco
	mkdir -p $(CI_OUT)/bad_eco
	cp -r eco/eco1 $(CI_OUT)/bad_eco/eco1
	sed -i '0,/^ ./s/^ \(.*\)$$/ \1 changed/' $(CI_OUT)/bad_eco/eco1/rtl.patch
	if python3 scripts/eco_sources.py --name eco1 --out $(CI_OUT)/bad_eco/src --eco-dir $(CI_OUT)/bad_eco \
	    > $(CI_OUT)/bad_eco/log 2>&1; then \
	    cat $(CI_OUT)/bad_eco/log; echo "ci: a changed patch still applied"; exit 1; fi
	grep "does not apply" $(CI_OUT)/bad_eco/log

# The LLR format patch on spare cell types: its cases against its RTL, and
# once more on a patch with a changed gate; the proof of the ECO 1 netlist
# with the patch against the ECO 2 RTL, in two steps through the ECO 2
# synthesized netlist, and its second step on the patch with a changed gate
ci-llr-patch: ci-eco1 ci-eco2
	@echo "ci: cases of the LLR format patch on spare cells"
	$(MAKE) eco2-patch-cases eco2-patch-cases-fails
	@echo "ci: proof of the LLR format patch"
	$(MAKE) eco2-equiv-patch eco2-equiv-patch-fails
