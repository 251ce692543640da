# Continuous integration

SIGNOFF_CONFIG := signoff/dewberry.toml
CI_OUT := build/ci

.PHONY: ci ci-model ci-signoff ci-early ci-check-fails

ci: ci-model ci-signoff ci-flow equiv ci-early ci-check-fails
	@echo "ci: every step passed"

# Reference model and generated cases
ci-model:
	@echo "ci: reference model tests"
	python3 model/test_model.py
	python3 model/gen_cases.py --check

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
