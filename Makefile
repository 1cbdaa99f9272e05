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

# Speed grades
# The one layout is built at LAYOUT_GRADE's clocks and signed off at every grade of GRADES, one
# sign-off after the other. constraints/grades.tcl holds each grade's periods.
GRADES := 900mhz 1ghz
LAYOUT_GRADE := 1ghz
export VRD_GRADE := $(LAYOUT_GRADE)
GRADE_CONFIG_900mhz := signoff/vrd.toml
GRADE_CONFIG_1ghz := signoff/vrd_1ghz.toml
GRADE_NAME_900mhz := vrd
GRADE_NAME_1ghz := vrd_1ghz
$(foreach grade,$(GRADES),$(if $(GRADE_CONFIG_$(grade)),,$(error GRADES names $(grade), which has no configuration)))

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

# Metal-only changes on the routed layout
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

# Design description of the 1 GHz grade: design.json with the grade's clocks
GRADE_DESIGN_1ghz := $(BUILD)/grades/1ghz/design.json

$(GRADE_DESIGN_1ghz): design.json constraints/grades.tcl scripts/grade_design.py | $(BUILD)
	@mkdir -p $(@D)
	python3 scripts/grade_design.py --grade 1ghz --out $@

# Inputs that every sign-off run reads besides the layout
signoff-inputs: power-views $(GRADE_DESIGN_1ghz)

early: signoff-inputs $(PLACE_FIRST)
	$(foreach grade,$(GRADES),signoff run $(GRADE_CONFIG_$(grade)) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) &&) true

check-floorplan: $(PLACE_FIRST)
	$(MAKE) -f tools/pnr.mk floorplan-check

layout: synth
	$(MAKE) -f tools/pnr.mk final

# Whole sign-off: the layout from the committed scripts, the sign-off command at each grade, the
# project's own checks on the routed layout, the hand-off views of each grade, and the footprint
# against release 1.0's
SIGNOFF_STEPS = $(addprefix signoff-run-,$(GRADES)) xcheck scan-sim bist-sim final-check \
  $(addprefix skew-report-,$(GRADES)) $(addprefix handoff-,$(GRADES)) footprint

signoff: signoff-inputs layout | $(BUILD)
	$(call run-steps,$(SIGNOFF_STEPS),signoff)

# SIGNOFF_FLAGS=--record writes runs/signoff.csv from the run, for a commit after a change that
# moves the main figures
SIGNOFF_FLAGS :=

signoff-run: $(addprefix signoff-run-,$(GRADES))

signoff-run-%: signoff-inputs
	signoff run $(GRADE_CONFIG_$*) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Release: the whole sign-off under the release bars, where no item may stand open and the extra
# benches do not count. GRADES=900mhz releases the specification's grade alone.
release:
	$(MAKE) signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS) --release"

# Floorplan, scan and SLVT targets on the routed DEF
final-check:
	$(MAKE) -f tools/pnr.mk final-check

# Clock tree arrivals of the routed layout at SS, TT and FF, with ctrl and TCK against core, under
# each grade's constraints
skew-report: $(addprefix skew-report-,$(GRADES))

skew-report-%:
	$(MAKE) -f tools/pnr.mk grade-skew VRD_GRADE=$*

# Hand-off views of each grade, with its constraints and timing models, compared with its sign-off slack
handoff-%:
	$(MAKE) handoff VRD_GRADE=$* HANDOFF_DIR=$(CURDIR)/$(BUILD)/handoff/$* HANDOFF_WORK=$(CURDIR)/$(BUILD)/handoff-work/$* \
	  HANDOFF_SIGNOFF_RECORD=$(CURDIR)/$(BUILD)/signoff/$(GRADE_NAME_$*)/report.json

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

# Drop-in footprint of the routed layout against release 1.0's (doc/footprint_1_0.txt): die, core,
# keep-out, macros, pins, pin order, bumps, M8 and M9 straps and the abstract of the layout grade's hand-off
FOOTPRINT := python3 scripts/footprint.py --check
FOOTPRINT_RESULTS := $(BUILD)/flow/results/asap7/vrd/base
FOOTPRINT_LEF := $(BUILD)/handoff/$(LAYOUT_GRADE)/vrd.lef
footprint-inputs = --def $(1)/vrd.def --lef $(1)/vrd.lef --pin-order $(1)/pin_order.rst --bumps $(1)/power_sources.toml

footprint: footprint-bad
	$(FOOTPRINT) --def $(BUILD)/flow/final.def $(if $(FOOTPRINT_LEF),--lef $(FOOTPRINT_LEF)) \
	  --pin-order $(FOOTPRINT_RESULTS)/pin_order.rst --bumps $(FOOTPRINT_RESULTS)/power_sources.toml

# The check must pass on release 1.0's footprint written back from the reference, and fail on each
# bad copy with its own message
FOOTPRINT_BAD := $(BUILD)/footprint_bad
FOOTPRINT_BAD_CASES := "pin_moved|pins FAIL: core_clk differs: release 1.0 has 'INPUT SIGNAL FIXED N 53292 42" \
  "macro_moved|macros FAIL: u_dec_store.u_macro.u_macro differs: release 1.0 has 'fakeram_256x128 FIXED 142364 2160 N'" \
  "strap_missing|straps FAIL: VSS M9: 'STRIPE 32222 0 34222 255420' of release 1.0 is missing" \
  "keepout_open|keep-out FAIL: routing M7 is missing" \
  "bump_moved|bumps FAIL: VDD differs: release 1.0 has 'M9 28022 2710', this layout has 'M9 28022 3710'" \
  "abstract_pin_moved|abstract FAIL: pin tdo differs" \
  "pins_swapped|pin order FAIL: south edge, row 2: release 1.0 has scan_in[1]" \
  "def_missing|die FAIL: $(FOOTPRINT_BAD)/def_missing/vrd.def is missing" \
  "lef_cut|abstract FAIL: $(FOOTPRINT_BAD)/lef_cut/vrd.lef ends inside MACRO vrd"

footprint-bad: | $(BUILD)
	python3 tests/cases/footprint_bad/make_cases.py --out $(FOOTPRINT_BAD)
	@if ! $(FOOTPRINT) $(call footprint-inputs,$(FOOTPRINT_BAD)/good) > $(FOOTPRINT_BAD)/good.log 2>&1; then \
	  cat $(FOOTPRINT_BAD)/good.log; echo "footprint-bad: the check failed on release 1.0's own footprint"; exit 1; \
	fi
	@echo "footprint-bad: the check passed release 1.0's own footprint"
	@for case in $(FOOTPRINT_BAD_CASES); do \
	  folder=$${case%%|*}; expected=$${case#*|}; \
	  if $(FOOTPRINT) $(call footprint-inputs,$(FOOTPRINT_BAD)/$$folder) > $(FOOTPRINT_BAD)/$$folder.log 2>&1; then \
	    cat $(FOOTPRINT_BAD)/$$folder.log; echo "footprint-bad: the check passed $$folder"; exit 1; \
	  fi; \
	  if ! grep -qF "$$expected" $(FOOTPRINT_BAD)/$$folder.log; then \
	    cat $(FOOTPRINT_BAD)/$$folder.log; echo "footprint-bad: $$folder failed, but not with '$$expected'"; exit 1; \
	  fi; \
	  echo "footprint-bad: the check failed on $$folder, as it must: $$expected"; \
	done

# The bench's checks at both grades, and coverage and mutants at the specification's
signoff-quick: signoff-inputs
	signoff run signoff/vrd.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants

signoff-quick-1ghz: signoff-inputs
	signoff run signoff/vrd_1ghz.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff-quick-1ghz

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

CI_STEPS := signoff-quick signoff-quick-1ghz xcheck place equivalence early check-floorplan

ci: | $(BUILD)
	$(call run-steps,$(CI_STEPS),ci,ALREADY_PLACED=1 EQUIV_DESIGN=$(PLACED_DEF))

# Hand-off views of a metal-only change against its base release's, whose abstract and pin order
# must not change (COMPARE_BASE and COMPARE_CHANGED name the two hand-off folders)
COMPARE_BASE := $(BUILD)/handoff/$(LAYOUT_GRADE)
COMPARE_CHANGED := $(BUILD)/eco/handoff
COMPARE_HANDOFF := python3 scripts/compare_handoff.py

compare-handoff: compare-handoff-bad
	$(COMPARE_HANDOFF) --base $(COMPARE_BASE) --changed $(COMPARE_CHANGED) --report $(BUILD)/handoff_comparison.txt

# The comparison must fail on each bad folder, with its own message
COMPARE_BAD := tests/cases/handoff_compare_bad
COMPARE_BAD_CASES := "lef_changed|vrd.lef differs from the base: PIN tdo has other shapes" \
  "obs_changed|vrd.lef differs from the base, line 26 of the text outside the pins" \
  "pins_swapped|pin order on the south edge differs at position 3" \
  "view_missing|view_missing/vrd.def is missing"

compare-handoff-bad: | $(BUILD)
	@for case in $(COMPARE_BAD_CASES); do \
	  folder=$${case%%|*}; expected=$${case#*|}; \
	  if $(COMPARE_HANDOFF) --base $(COMPARE_BAD)/base --changed $(COMPARE_BAD)/$$folder > $(BUILD)/compare_bad.log 2>&1; then \
	    cat $(BUILD)/compare_bad.log; echo "compare-handoff-bad: the comparison passed $$folder"; exit 1; \
	  fi; \
	  if ! grep -qF "$$expected" $(BUILD)/compare_bad.log; then \
	    cat $(BUILD)/compare_bad.log; echo "compare-handoff-bad: $$folder failed, but not with '$$expected'"; exit 1; \
	  fi; \
	  echo "compare-handoff-bad: the comparison failed on $$folder, as it must: $$expected"; \
	done

clean:
	rm -rf $(BUILD)/*

FORCE:

.PHONY: power-views signoff-inputs synth equivalence bench model xcheck scan-sim bist-sim place unit-maps early \
  check-floorplan layout signoff signoff-run release final-check skew-report signoff-quick signoff-quick-1ghz handoff \
  handoff-check-bad compare-handoff compare-handoff-bad ci clean FORCE footprint footprint-bad
