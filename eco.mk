# ECO revisions

# Each revision's sources are a copy of the base's RTL, testbench, cases and
# design description with its patches applied in order, and its own cases
# added. The copy is rebuilt when the content of any input changes. A patch
# that does not apply exactly fails the build.
ECO_INPUTS = $(RTL_FILES) $(wildcard tb/*.sv) $(shell find tests/cases -type f 2>/dev/null) design.json \
	scripts/eco_sources.py
ECO_PATCHES = $(sort $(wildcard eco/$(1)/*.patch))
ECO_CASES = $(shell find eco/$(1)/cases -type f 2>/dev/null)

.PHONY: eco1-src eco2-src eco1-synth eco2-synth

# $(call eco_sources,NAME,PREVIOUS)
define eco_sources
build/$(1)/src.key: $(ECO_INPUTS) $(call ECO_PATCHES,$(1)) $(call ECO_CASES,$(1)) $(if $(2),build/$(2)/src.key) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/src/design.json: build/$(1)/src.key
	python3 scripts/eco_sources.py --name $(1) --out build/$(1)/src $(if $(2),--base build/$(2)/src)

$(1)-src: build/$(1)/src/design.json

# Synthesize the revision's RTL with the base's script and constraints,
# following its start's synthesis
$(1)-synth: build/$(1)/src/design.json $$($(1)_START)/dewberry.v
	$$(MAKE) BUILD=build/$(1) RTL_FILES="$$$$(python3 scripts/eco_sources.py --files build/$(1)/src/design.json)" \
	    SYNTH_START=$$($(1)_START) build/$(1)/synth/dewberry.v
endef

# The start of each revision's synthesis: ECO 1 follows the base's, ECO 2
# ECO 1's. Without this, the re-synthesis builds unchanged multipliers anew,
# and the patch copies them (run record ECO 6).
eco1_START = build/dewberry/synth
eco2_START = build/eco1/synth

$(eval $(call eco_sources,eco1,))
$(eval $(call eco_sources,eco2,eco1))
