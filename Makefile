# Veery-VRD build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

BUILD := build
THREADS := 4

# Sign-off runs a session per mode and corner; CI has the machine to itself
SIGNOFF_JOBS := $(if $(CI),12,$(THREADS))
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(RTL_FILES),)
$(error design.json names no RTL files)
endif

# Layout after global placement, from the layout flow
PLACED_DEF := $(BUILD)/flow/results/asap7/vrd/base/3_3_place_gp.def

# Make the build folder when no link stands in its place
$(BUILD):
	mkdir -p $@

include tools/synth.mk

# Hand-off views of the routed layout (GDS, LEF, Liberty, netlist, SPEF, SDC) in build/handoff/
include tools/handoff.mk

# Release 1.1 ECO on the release 1.0 layout
include tools/eco.mk

synth: $(SYNTH_DIR)/vrd.v

bench:
	bash tb/run.sh

model:
	python3 model/test_model.py
	python3 model/gen_cases.py

# Scan flush and capture, and BIST through the TAP, on a stitched netlist (the routed one by default)
scan-sim:
	bash tools/netlist_sim.sh $(NETSIM_ARGS) scan

bist-sim:
	bash tools/netlist_sim.sh $(NETSIM_ARGS) bist

# Four-state simulation from an unknown start: no control output unknown after reset
xcheck:
	bash tools/xcheck.sh

# Steps after placement place first, unless the CI run has just done so
PLACE_FIRST := $(if $(ALREADY_PLACED),,place)

place: synth
	$(MAKE) -f tools/pnr.mk place

equivalence: $(if $(filter %.def,$(EQUIV_DESIGN)),$(PLACE_FIRST)) $(EQUIV_PROOF)

# Macro Liberty without power data, which the sign-off configuration names for the SS corner
power-views: | $(BUILD)
	python3 scripts/macro_power_views.py

early: power-views $(PLACE_FIRST)
	signoff run signoff/vrd.toml -j $(SIGNOFF_JOBS) --early $(PLACED_DEF)

check-floorplan: $(PLACE_FIRST)
	$(MAKE) -f tools/pnr.mk floorplan-check

layout: synth
	$(MAKE) -f tools/pnr.mk final

# Whole sign-off: the layout from the committed scripts, the sign-off command, the project's own
# checks on the routed layout, and the hand-off views
SIGNOFF_STEPS := signoff-run xcheck scan-sim bist-sim final-check skew-report handoff

signoff: power-views layout | $(BUILD)
	$(call run-steps,$(SIGNOFF_STEPS),signoff)

# SIGNOFF_FLAGS=--record writes runs/signoff.csv from the run, for a commit after a change that
# moves the main figures
SIGNOFF_FLAGS :=

signoff-run: power-views
	signoff run signoff/vrd.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Release: the whole sign-off under the release bars, where no item may stand open and the extra
# benches do not count
release:
	$(MAKE) signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS) --release"

# Floorplan, scan and SLVT targets on the routed DEF
final-check:
	$(MAKE) -f tools/pnr.mk final-check

# Clock tree arrivals of the routed layout at SS, TT and FF, with ctrl and TCK against core
skew-report:
	cat $(BUILD)/flow/reports/asap7/vrd/base/6_clock_skew.rpt

# Placement by unit, from the placed and the routed DEF
KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
UNIT_MAP_LEFS := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_LEF_DIR)/fakeram_256x128.lef $(KIT_LEF_DIR)/fakeregfile_128x64.lef

unit-maps: | $(BUILD)
	@mkdir -p $(BUILD)/images
	python3 scripts/unit_map.py --def $(PLACED_DEF) --lef $(UNIT_MAP_LEFS) \
	  --png $(BUILD)/images/units_placed.png --report $(BUILD)/images/units_placed.txt
	python3 scripts/unit_map.py --def $(BUILD)/flow/final.def --lef $(UNIT_MAP_LEFS) \
	  --png $(BUILD)/images/units_routed.png --report $(BUILD)/images/units_routed.txt

# The changed layout of release 1.1, with its used spare cells marked
unit-map-1.1: | $(BUILD)
	@mkdir -p $(BUILD)/images
	python3 scripts/unit_map.py --def $(BUILD)/eco/final.def --lef $(UNIT_MAP_LEFS) \
	  --used-spares $(BUILD)/eco/spares_used.txt \
	  --png $(BUILD)/images/units_1_1.png --report $(BUILD)/images/units_1_1.txt

signoff-quick: power-views
	signoff run signoff/vrd.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants

# Run every step of a list, even after a failure, count the results, and fail if any failed
define run-steps
@passed=0; failed=0; failures=""; start=$$(date +%s); \
for step in $(1); do \
  echo "$(2): $$step started at $$(date +%T)"; \
  if $(MAKE) --no-print-directory $$step $(3); then \
    passed=$$((passed + 1)); echo "$(2): $$step passed"; \
  else \
    failed=$$((failed + 1)); failures="$$failures $$step"; echo "$(2): $$step FAILED"; \
  fi; \
done; \
[ -z "$$failures" ] || echo "$(2): failed:$$failures"; \
echo "$(2): $$(( $$(date +%s) - start )) s"; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

CI_STEPS := signoff-quick xcheck place equivalence early check-floorplan

ci: | $(BUILD)
	$(call run-steps,$(CI_STEPS),ci,ALREADY_PLACED=1 EQUIV_DESIGN=$(PLACED_DEF))

# Release 1.1: the release 1.0 tree with the patch in eco/, in a copy under build/eco/src
ECO_PATCH := eco/release_1_1.patch
ECO_COPY := $(ECO_DIR)/src
ECO_TREE := design.json Makefile rtl tb tests model tools scripts constraints flow
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# Record the content of the tree and the patch, and touch the record only when it changes
$(ECO_DIR)/src.sha256: FORCE
	@mkdir -p $(ECO_DIR)
	@find $(ECO_TREE) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum > $@.new
	@sha256sum $(ECO_PATCH) scripts/patched_design.py >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy the tree and apply the patch, failing on any hunk that does not apply
$(ECO_DESIGN): $(ECO_DIR)/src.sha256
	@rm -rf $(ECO_COPY) $@
	@mkdir -p $(ECO_COPY)
	@cp -r $(ECO_TREE) $(ECO_COPY)/
	@rm -rf $(ECO_COPY)/build
	@echo "eco: applying $(ECO_PATCH) to a copy in $(ECO_COPY)"
	@patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_COPY) < $(ECO_PATCH)
	@python3 scripts/patched_design.py --copy $(ECO_COPY) --out $@

eco-patch: $(ECO_DESIGN)

# Synthesize the patched RTL as the reference of the ECO's equivalence proof
eco-synth: eco-patch
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)"

clean:
	rm -rf $(BUILD)/*

FORCE:

.PHONY: power-views synth equivalence bench model xcheck scan-sim bist-sim place unit-maps early check-floorplan layout signoff \
  signoff-run release final-check skew-report signoff-quick handoff handoff-check-bad ci clean FORCE \
  eco-patch eco-synth unit-map-1.1
