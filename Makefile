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

# Outlines
# The full outline is release 1.0's, signed off at every grade of GRADES. The compact derivative is
# laid out from the same netlist on a smaller core, at the same layout grade, and signed off at the
# specification's 900 MHz alone.
OUTLINES := full compact
$(foreach outline,$(OUTLINES),$(if $(filter full compact,$(outline)),,$(error OUTLINES names $(outline), which is no outline)))
COMPACT_CONFIG := signoff/vrd_compact.toml
COMPACT_NAME := vrd_compact
COMPACT_GRADE := 900mhz
COMPACT_FLOW := $(BUILD)/flow_compact
COMPACT_PLACED_DEF := $(COMPACT_FLOW)/results/asap7/vrd/base/3_3_place_gp.def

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

# BIST and a stuck survivor cell at three and four engines, whose BIST_STATUS is longer
bench-engines:
	bash scripts/bench_engines.sh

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

place-compact: synth
	$(MAKE) -f tools/pnr.mk place PNR_OUTLINE=compact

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

# Run the grades side by side, each into its own log, and print the logs once all have ended
early: signoff-inputs $(PLACE_FIRST)
	@mkdir -p $(BUILD)/early
	@status=0; \
	$(foreach grade,$(GRADES),signoff run $(GRADE_CONFIG_$(grade)) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) \
	  > $(BUILD)/early/$(grade).log 2>&1 & pid_$(grade)=$$!;) \
	$(foreach grade,$(GRADES),wait $$pid_$(grade) || status=1; cat $(BUILD)/early/$(grade).log;) \
	exit $$status

early-compact: signoff-inputs $(if $(ALREADY_PLACED),,place-compact)
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) --early $(COMPACT_PLACED_DEF)

check-floorplan: $(PLACE_FIRST)
	$(MAKE) -f tools/pnr.mk floorplan-check

check-floorplan-compact: $(if $(ALREADY_PLACED),,place-compact)
	$(MAKE) -f tools/pnr.mk floorplan-check PNR_OUTLINE=compact
	$(MAKE) --no-print-directory pin-order-compact

# The compact derivative's pins keep the full outline's edges, order and layers, respaced: each
# edge's numbered list of ports and layers equals the one of doc/pin_order.rst
COMPACT_PIN_ORDER := $(COMPACT_FLOW)/results/asap7/vrd/base/pin_order.rst
pin-order-keys = grep -E '^ +[0-9]+, ``' $(1) | sed -E 's/^ +//; s/^([0-9]+, ``[^`]+``, M[0-9]+),.*/\1/'

pin-order-compact: pin-order-compact-bad
	@echo "pin-order-compact: comparing $(COMPACT_PIN_ORDER) with doc/pin_order.rst"
	@[ "$$($(call pin-order-keys,doc/pin_order.rst) | wc -l)" -gt 0 ] || { echo "pin-order-compact: no pins in doc/pin_order.rst"; exit 1; }
	diff <($(call pin-order-keys,doc/pin_order.rst)) <($(call pin-order-keys,$(COMPACT_PIN_ORDER)))
	@echo "pin-order-compact: $$($(call pin-order-keys,$(COMPACT_PIN_ORDER)) | wc -l) pins on the same edges, in the same order and on the same layers"

# The comparison must fail on a copy with two neighbouring south pins swapped
pin-order-compact-bad: | $(BUILD)
	@mkdir -p $(BUILD)/pin_order_bad
	sed -E 's/``tck``/``PIN_A``/; s/``tms``/``tck``/; s/``PIN_A``/``tms``/' $(COMPACT_PIN_ORDER) > $(BUILD)/pin_order_bad/pin_order.rst
	@if diff <($(call pin-order-keys,doc/pin_order.rst)) <($(call pin-order-keys,$(BUILD)/pin_order_bad/pin_order.rst)) > /dev/null; then \
	  echo "pin-order-compact-bad: the comparison passed a pin order with tck and tms swapped"; exit 1; fi
	@echo "pin-order-compact-bad: the comparison failed on tck and tms swapped, as it must"

# Layout of every outline of OUTLINES
layout: $(addprefix layout-,$(OUTLINES))

layout-%: synth overflow-gate-bad overflow-gate-rerouted-bad
	$(MAKE) -f tools/pnr.mk final PNR_OUTLINE=$*

# The gate before detailed routing must fail on overflow beyond 19 tracks and inside the bank and
# store channels, with every line of the case's expected.txt and no other gcell
OVERFLOW_GATE := python3 scripts/overflow_gate.py
OVERFLOW_BAD := tests/cases/overflow_bad
MACRO_LEFS = $(KIT_LEF_DIR)/fakeram_256x128.lef $(KIT_LEF_DIR)/fakeregfile_128x64.lef

overflow-gate-bad: | $(BUILD)
	@if $(OVERFLOW_GATE) --def $(OVERFLOW_BAD)/vrd_grt.def --lef $(MACRO_LEFS) --report $(OVERFLOW_BAD)/congestion.rpt \
	    --log $(OVERFLOW_BAD)/global_route.log > $(BUILD)/overflow_gate_bad.log 2>&1; then \
	  cat $(BUILD)/overflow_gate_bad.log; echo "overflow-gate-bad: the gate passed the bad case"; exit 1; fi
	@while IFS= read -r line; do \
	  grep -qxF -- "$$line" $(BUILD)/overflow_gate_bad.log \
	    || { cat $(BUILD)/overflow_gate_bad.log; echo "overflow-gate-bad: the gate failed, but without '$$line'"; exit 1; }; \
	done < $(OVERFLOW_BAD)/expected.txt
	@grep 'FAIL: .*: gcell' $(BUILD)/overflow_gate_bad.log | while IFS= read -r line; do \
	  grep -qxF -- "$$line" $(OVERFLOW_BAD)/expected.txt \
	    || { echo "overflow-gate-bad: the gate failed with the unexpected '$$line'"; exit 1; }; \
	done
	@echo "overflow-gate-bad: the gate failed on the bad case, as it must, with each of the $$(grep -c . $(OVERFLOW_BAD)/expected.txt) expected messages"

# The gate must fail on the derivative's second complete route after the repairs, with a gcell inside
# the bank channel and a log whose second table disagrees, with every line of the case's expected.txt
# and no other gcell; and it must fail when the log holds the first route's table alone
OVERFLOW_REROUTED_BAD := tests/cases/overflow_rerouted_bad
OVERFLOW_REROUTED_ARGS = --def $(OVERFLOW_BAD)/vrd_grt.def --lef $(MACRO_LEFS) --report $(OVERFLOW_REROUTED_BAD)/congestion.rpt \
  --rerouted $(OVERFLOW_REROUTED_BAD)/congestion_rerouted.rpt

overflow-gate-rerouted-bad: | $(BUILD)
	@if $(OVERFLOW_GATE) $(OVERFLOW_REROUTED_ARGS) --log $(OVERFLOW_REROUTED_BAD)/global_route.log \
	    > $(BUILD)/overflow_rerouted_bad.log 2>&1; then \
	  cat $(BUILD)/overflow_rerouted_bad.log; echo "overflow-gate-rerouted-bad: the gate passed the bad case"; exit 1; fi
	@while IFS= read -r line; do \
	  grep -qxF -- "$$line" $(BUILD)/overflow_rerouted_bad.log \
	    || { cat $(BUILD)/overflow_rerouted_bad.log; echo "overflow-gate-rerouted-bad: the gate failed, but without '$$line'"; exit 1; }; \
	done < $(OVERFLOW_REROUTED_BAD)/expected.txt
	@grep 'FAIL: .*: gcell' $(BUILD)/overflow_rerouted_bad.log | while IFS= read -r line; do \
	  grep -qxF -- "$$line" $(OVERFLOW_REROUTED_BAD)/expected.txt \
	    || { echo "overflow-gate-rerouted-bad: the gate failed with the unexpected '$$line'"; exit 1; }; \
	done
	@sed '/^Global routing again/,$$d' $(OVERFLOW_REROUTED_BAD)/global_route.log > $(BUILD)/overflow_first_only.log
	@if $(OVERFLOW_GATE) $(OVERFLOW_REROUTED_ARGS) --log $(BUILD)/overflow_first_only.log > $(BUILD)/overflow_first_only_bad.log 2>&1; then \
	  cat $(BUILD)/overflow_first_only_bad.log; echo "overflow-gate-rerouted-bad: the gate passed a log without the second route"; exit 1; fi
	@grep -qxF 'overflow-gate: FAIL: overflow_first_only.log has 1 final congestion tables, expected 2: the first route and the second' \
	    $(BUILD)/overflow_first_only_bad.log \
	  || { cat $(BUILD)/overflow_first_only_bad.log; echo "overflow-gate-rerouted-bad: the gate failed on the log without the second route, but not for its table count"; exit 1; }
	@echo "overflow-gate-rerouted-bad: the gate failed on the bad case, as it must, with each of the $$(grep -c . $(OVERFLOW_REROUTED_BAD)/expected.txt) expected messages, and on a log without the second route"

# Whole sign-off: the layout of each outline from the committed scripts, the four-state reset check
# of the RTL, and on each layout the sign-off command and the project's own checks. Each layout's
# feed points must be the committed ones that its sign-off reads. The full outline is signed off at
# each grade, gets each grade's hand-off views, and is held to release 1.0's footprint and to its
# release's final DEF. The compact derivative gets its own hand-off views and is held to release 3.0's
# compact footprint and to its release's final DEF.
FULL_STEPS = feed-points-full $(addprefix signoff-run-,$(GRADES)) \
  $(foreach grade,$(GRADES),power-breakdown-$(GRADE_NAME_$(grade))) scan-sim bist-sim final-check \
  drop-map-full $(addprefix skew-report-,$(GRADES)) $(addprefix handoff-,$(GRADES)) footprint eco-base
COMPACT_STEPS = feed-points-compact signoff-run-compact power-breakdown-$(COMPACT_NAME) drop-map-compact \
  scan-sim-compact bist-sim-compact \
  final-check-compact pin-order-compact skew-report-compact handoff-compact footprint-compact compact-base
SIGNOFF_STEPS = xcheck gate-equivalence gate-bench bist-handshake bench-engines $(if $(filter full,$(OUTLINES)),$(FULL_STEPS)) $(if $(filter compact,$(OUTLINES)),$(COMPACT_STEPS))

signoff: signoff-inputs layout | $(BUILD)
	$(call run-steps,$(SIGNOFF_STEPS),signoff)

# SIGNOFF_FLAGS=--record writes runs/signoff.csv from the run, for a commit after a change that
# moves the main figures
SIGNOFF_FLAGS :=

signoff-run: $(addprefix signoff-run-,$(GRADES))

signoff-run-compact: signoff-inputs
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-run-%: signoff-inputs
	signoff run $(GRADE_CONFIG_$*) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Release: the whole sign-off under the release bars, where no item may stand open and the extra
# benches do not count. GRADES=900mhz releases the specification's grade alone, and OUTLINES=full
# the full outline alone.
release:
	$(MAKE) signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS) --release"

# Floorplan, scan and SLVT targets on the routed DEF
final-check:
	$(MAKE) -f tools/pnr.mk final-check

final-check-compact:
	$(MAKE) -f tools/pnr.mk final-check PNR_OUTLINE=compact

# Scan flush and capture, and BIST through the TAP, on the compact derivative's routed netlist
scan-sim-compact:
	bash tools/netlist_sim.sh --netlist $(COMPACT_FLOW)/final.v --build $(BUILD)/netsim_compact scan

bist-sim-compact:
	bash tools/netlist_sim.sh --netlist $(COMPACT_FLOW)/final.v --build $(BUILD)/netsim_compact bist

# Clock tree arrivals of the routed layout at SS, TT and FF, with ctrl and TCK against core, under
# each grade's constraints
skew-report: $(addprefix skew-report-,$(GRADES))

skew-report-compact:
	$(MAKE) -f tools/pnr.mk grade-skew PNR_OUTLINE=compact SKEW_GRADE=$(COMPACT_GRADE)

skew-report-%:
	$(MAKE) -f tools/pnr.mk grade-skew SKEW_GRADE=$*

# Hand-off views of the compact derivative, with its own abstract, pin order, feed points and spares
handoff-compact:
	$(MAKE) handoff VRD_GRADE=$(COMPACT_GRADE) HANDOFF_FLOW=$(CURDIR)/$(COMPACT_FLOW) \
	  HANDOFF_CONFIG=$(CURDIR)/flow/compact.mk HANDOFF_DIR=$(CURDIR)/$(BUILD)/handoff/compact \
	  HANDOFF_WORK=$(CURDIR)/$(BUILD)/handoff-work/compact \
	  HANDOFF_SIGNOFF_RECORD=$(CURDIR)/$(BUILD)/signoff/$(COMPACT_NAME)/report.json

# Feed points that each outline's layout drew, against the committed ones that its sign-off reads
FEED_POINTS := python3 scripts/feed_points.py

feed-points-full: feed-points-bad
	$(FEED_POINTS) --layout $(BUILD)/flow/results/asap7/vrd/base/power_sources.toml --committed signoff/outline_full.toml

feed-points-compact: feed-points-bad
	$(FEED_POINTS) --layout $(COMPACT_FLOW)/results/asap7/vrd/base/power_sources.toml --committed signoff/outline_compact.toml

# The comparison must fail on a moved and a missing feed point, with every line of the case's expected.txt
FEED_POINTS_BAD := tests/cases/feed_points_bad
feed-points-bad: | $(BUILD)
	@if $(FEED_POINTS) --layout $(FEED_POINTS_BAD)/power_sources.toml --committed $(FEED_POINTS_BAD)/outline.toml \
	    > $(BUILD)/feed_points_bad.log 2>&1; then \
	  cat $(BUILD)/feed_points_bad.log; echo "feed-points-bad: the comparison passed changed feed points"; exit 1; fi
	@while IFS= read -r line; do \
	  grep -qxF -- "$$line" $(BUILD)/feed_points_bad.log \
	    || { cat $(BUILD)/feed_points_bad.log; echo "feed-points-bad: the comparison failed, but without '$$line'"; exit 1; }; \
	done < $(FEED_POINTS_BAD)/expected.txt
	@echo "feed-points-bad: the comparison failed on the changed feed points, as it must"

# Static drop map of each outline's sign-off run (the first grade of GRADES on the full outline), with its
# layout's feed points and macros
DROP_MAP := python3 scripts/drop_map.py
drop-map-inputs = --ir $(BUILD)/signoff/$(1)/ir --sources $(2)/results/asap7/vrd/base/power_sources.toml --def $(2)/final.def \
  --png $(BUILD)/images/drop_$(3).png --report $(BUILD)/images/drop_$(3).txt

drop-map-full: drop-map-bad
	@mkdir -p $(BUILD)/images
	$(DROP_MAP) $(call drop-map-inputs,$(GRADE_NAME_$(firstword $(GRADES))),$(BUILD)/flow,full)
	@cat $(BUILD)/images/drop_full.txt

drop-map-compact: drop-map-bad
	@mkdir -p $(BUILD)/images
	$(DROP_MAP) $(call drop-map-inputs,$(COMPACT_NAME),$(COMPACT_FLOW),compact)
	@cat $(BUILD)/images/drop_compact.txt

# The map must fail on a voltage table with a row that lacks a field, with the case's message
DROP_MAP_BAD := tests/cases/drop_map_bad
drop-map-bad: | $(BUILD)
	@if $(DROP_MAP) --ir $(DROP_MAP_BAD)/ir --sources $(DROP_MAP_BAD)/power_sources.toml --png $(BUILD)/drop_map_bad.png \
	    --report $(BUILD)/drop_map_bad.txt > $(BUILD)/drop_map_bad.log 2>&1; then \
	  echo "drop-map-bad: the map was drawn from a bad table"; exit 1; fi
	@grep -qxF -- "$$(cat $(DROP_MAP_BAD)/expected.txt)" $(BUILD)/drop_map_bad.log \
	  || { cat $(BUILD)/drop_map_bad.log; echo "drop-map-bad: failed, but not with the expected message"; exit 1; }
	@echo "drop-map-bad: the map failed on the bad table, as it must: $$(cat $(DROP_MAP_BAD)/expected.txt)"

# Standard-cell power of a sign-off run by unit, kind of cell and register bank, beside its report
POWER_BREAKDOWN := python3 scripts/power_breakdown.py
POWER_BREAKDOWN_BAD := tests/cases/power_breakdown_bad

power-breakdown-%: power-breakdown-bad
	$(POWER_BREAKDOWN) --signoff $(BUILD)/signoff/$* --name $* --out $(BUILD)/signoff/$*.breakdown.json \
	  --report $(BUILD)/signoff/$*.breakdown.txt
	@sed -n '3,4p' $(BUILD)/signoff/$*.breakdown.txt

# The breakdown must fail on an instance table with a row that lacks a field, with the case's message
power-breakdown-bad: | $(BUILD)
	@if $(POWER_BREAKDOWN) --signoff $(POWER_BREAKDOWN_BAD) --out $(BUILD)/power_breakdown_bad.json \
	    --report $(BUILD)/power_breakdown_bad.txt > $(BUILD)/power_breakdown_bad.log 2>&1; then \
	  echo "power-breakdown-bad: the breakdown passed a bad table"; exit 1; fi
	@grep -qxF -- "$$(cat $(POWER_BREAKDOWN_BAD)/expected.txt)" $(BUILD)/power_breakdown_bad.log \
	  || { cat $(BUILD)/power_breakdown_bad.log; echo "power-breakdown-bad: failed, but not with the expected message"; exit 1; }
	@echo "power-breakdown-bad: the breakdown failed on the bad table, as it must: $$(cat $(POWER_BREAKDOWN_BAD)/expected.txt)"

# The compact derivative's final DEF against the checksum that its release recorded, as the base of
# a later metal-only change
COMPACT_BASE_MD5 := eco/compact_4_1.md5
compact-base:
	@echo "compact-base: checking $(COMPACT_FLOW)/final.def against $$(cut -d' ' -f1 $(COMPACT_BASE_MD5))"
	cd $(COMPACT_FLOW) && md5sum --check --strict $(CURDIR)/$(COMPACT_BASE_MD5)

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
	$(call footprint-cases,footprint-bad,full,1.0,$(FOOTPRINT_BAD),$(FOOTPRINT_BAD_CASES))

# Drop-in footprint of the compact derivative against release 3.0's (doc/footprint_compact_3_0.txt), with
# the abstract of its own hand-off and its pin order against doc/pin_order_compact.rst
COMPACT_RESULTS := $(COMPACT_FLOW)/results/asap7/vrd/base

footprint-compact: footprint-compact-bad
	$(FOOTPRINT) --outline compact --def $(COMPACT_FLOW)/final.def --lef $(BUILD)/handoff/compact/vrd.lef \
	  --pin-order $(COMPACT_RESULTS)/pin_order.rst --bumps $(COMPACT_RESULTS)/power_sources.toml

FOOTPRINT_COMPACT_BAD := $(BUILD)/footprint_compact_bad
FOOTPRINT_COMPACT_BAD_CASES := "pin_moved|pins FAIL: core_clk differs: release 3.0 has 'INPUT SIGNAL FIXED N 46812 42" \
  "macro_moved|macros FAIL: u_dec_store.u_macro.u_macro differs: release 3.0 has 'fakeram_256x128 FIXED 129296 2160 N'" \
  "strap_missing|straps FAIL: VSS M9: 'STRIPE 25688 0 27688 234360' of release 3.0 is missing" \
  "keepout_open|keep-out FAIL: routing M7 is missing" \
  "bump_moved|bumps FAIL: VDD differs: release 3.0 has 'M9 21488 60780', this layout has 'M9 21488 61780'" \
  "abstract_pin_moved|abstract FAIL: pin tdo differs" \
  "pins_swapped|pin order FAIL: south edge, row 2: release 3.0 has scan_in[1]" \
  "def_missing|die FAIL: $(FOOTPRINT_COMPACT_BAD)/def_missing/vrd.def is missing" \
  "lef_cut|abstract FAIL: $(FOOTPRINT_COMPACT_BAD)/lef_cut/vrd.lef ends inside MACRO vrd"

footprint-compact-bad: | $(BUILD)
	$(call footprint-cases,footprint-compact-bad,compact,3.0,$(FOOTPRINT_COMPACT_BAD),$(FOOTPRINT_COMPACT_BAD_CASES))

# Write an outline's cases, pass the good one and fail each bad one with its message: $(1) step, $(2)
# outline, $(3) release, $(4) case folder, $(5) cases as "folder|message"
define footprint-cases
python3 tests/cases/footprint_bad/make_cases.py --outline $(2) --out $(4)
@if ! $(FOOTPRINT) --outline $(2) $(call footprint-inputs,$(4)/good) > $(4)/good.log 2>&1; then \
  cat $(4)/good.log; echo "$(1): the check failed on release $(3)'s own footprint"; exit 1; \
fi
@echo "$(1): the check passed release $(3)'s own footprint"
@for case in $(5); do \
  folder=$${case%%|*}; expected=$${case#*|}; \
  if $(FOOTPRINT) --outline $(2) $(call footprint-inputs,$(4)/$$folder) > $(4)/$$folder.log 2>&1; then \
    cat $(4)/$$folder.log; echo "$(1): the check passed $$folder"; exit 1; \
  fi; \
  if ! grep -qF "$$expected" $(4)/$$folder.log; then \
    cat $(4)/$$folder.log; echo "$(1): $$folder failed, but not with '$$expected'"; exit 1; \
  fi; \
  echo "$(1): the check failed on $$folder, as it must: $$expected"; \
done
endef

# The bench's checks at both grades, and coverage and mutants at the specification's
signoff-quick: signoff-inputs
	signoff run signoff/vrd.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants

signoff-quick-1ghz: signoff-inputs
	signoff run signoff/vrd_1ghz.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff-quick-1ghz

signoff-quick-compact: signoff-inputs
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design --out $(BUILD)/signoff-quick-compact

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

CI_STEPS := signoff-quick signoff-quick-1ghz xcheck gate-bench bist-handshake bench-engines power-breakdown-bad place equivalence \
  early check-floorplan place-compact signoff-quick-compact early-compact check-floorplan-compact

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

.PHONY: power-views signoff-inputs synth equivalence bench bench-engines model xcheck scan-sim bist-sim place unit-maps early \
  check-floorplan layout signoff signoff-run release final-check skew-report signoff-quick signoff-quick-1ghz handoff \
  handoff-check-bad compare-handoff compare-handoff-bad ci clean FORCE footprint footprint-bad place-compact \
  early-compact check-floorplan-compact final-check-compact scan-sim-compact bist-sim-compact skew-report-compact \
  handoff-compact compact-base signoff-run-compact signoff-quick-compact pin-order-compact pin-order-compact-bad \
  drop-map-full drop-map-compact drop-map-bad feed-points-full feed-points-compact feed-points-bad footprint-compact \
  footprint-compact-bad overflow-gate-bad overflow-gate-rerouted-bad power-breakdown-bad

# Clock gate testbench
# Sign-off runs it as an extra bench. It is built here in its own folder, so that its census can be
# seen to fail on a gate left off its list.
GATE_BENCH_DIR := $(BUILD)/gate_bench
GATE_BENCH := $(GATE_BENCH_DIR)/obj/vrd_gate_tb
GATE_BENCH_RUN := +test=bist
GATE_BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
GATE_BENCH_CELL = $(shell grep -l 'module ICGx1_ASAP7_75t_R' $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v | head -n 1)
GATE_CENSUS_BAD := tests/cases/gate_census_bad

$(GATE_BENCH): $(RTL_FILES) $(wildcard rtl/macros/*.sv) tb/vrd_tb.sv tb/vrd_gate_tb.sv | $(BUILD)
	@[ -n "$(GATE_BENCH_CELL)" ] || { echo "gate-bench: no model of ICGx1_ASAP7_75t_R in the platform"; exit 1; }
	@mkdir -p $(GATE_BENCH_DIR)
	@echo "gate-bench: building vrd_gate_tb, log in $(GATE_BENCH_DIR)/build.log"
	@verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module vrd_gate_tb \
	  -Mdir $(GATE_BENCH_DIR)/obj -o vrd_gate_tb $(RTL_FILES) $(wildcard rtl/macros/*.sv) $(GATE_BENCH_CELL) \
	  tb/vrd_tb.sv tb/vrd_gate_tb.sv > $(GATE_BENCH_DIR)/build.log 2>&1 || { tail -30 $(GATE_BENCH_DIR)/build.log; exit 1; }

gate-bench: gate-bench-census-bad
	@echo "gate-bench: $(GATE_BENCH_RUN), log in $(GATE_BENCH_DIR)/run.log"
	@status=0; $(GATE_BENCH) $(GATE_BENCH_RUN) +period_ns=$(GATE_BENCH_PERIOD) > $(GATE_BENCH_DIR)/run.log 2>&1 || status=$$?; \
	grep -E 'clock gate watch|window|BENCH' $(GATE_BENCH_DIR)/run.log; \
	if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $(GATE_BENCH_DIR)/run.log | grep -v '^$$' | tail -n 1)" != "BENCH PASS" ] \
	    || grep -q 'BENCH FAIL' $(GATE_BENCH_DIR)/run.log; then \
	  echo "gate-bench: FAIL (exit $$status)"; exit 1; fi

# The census must fail with the gate of dropped.txt left off the list
gate-bench-census-bad: $(GATE_BENCH)
	@status=0; $(GATE_BENCH) $(GATE_BENCH_RUN) +census_drop=$$(cat $(GATE_CENSUS_BAD)/dropped.txt) \
	  +period_ns=$(GATE_BENCH_PERIOD) > $(GATE_BENCH_DIR)/census_bad.log 2>&1 || status=$$?; \
	if ! grep -q 'BENCH FAIL' $(GATE_BENCH_DIR)/census_bad.log \
	    || ! grep -qF -- "$$(cat $(GATE_CENSUS_BAD)/expected.txt)" $(GATE_BENCH_DIR)/census_bad.log; then \
	  tail -20 $(GATE_BENCH_DIR)/census_bad.log; echo "gate-bench-census-bad: the census did not fail as expected (exit $$status)"; exit 1; fi
	@echo "gate-bench-census-bad: the census failed without $$(cat $(GATE_CENSUS_BAD)/dropped.txt), as it must: $$(cat $(GATE_CENSUS_BAD)/expected.txt)"

.PHONY: gate-bench gate-bench-census-bad

# BIST handshake testbench
# The TAP and the BIST sequencer with their two synchronizers, on their own, under TAP and core
# resets swept over a run and its answer
HANDSHAKE_BENCH_DIR := $(BUILD)/bist_handshake
HANDSHAKE_BENCH := $(HANDSHAKE_BENCH_DIR)/obj/vrd_bist_handshake_tb
HANDSHAKE_BENCH_SECONDS := 300

$(HANDSHAKE_BENCH): $(RTL_FILES) $(wildcard rtl/macros/*.sv) tb/vrd_bist_handshake_tb.sv | $(BUILD)
	@[ -n "$(GATE_BENCH_CELL)" ] || { echo "bist-handshake: no model of ICGx1_ASAP7_75t_R in the platform"; exit 1; }
	@mkdir -p $(HANDSHAKE_BENCH_DIR)
	@echo "bist-handshake: building vrd_bist_handshake_tb, log in $(HANDSHAKE_BENCH_DIR)/build.log"
	@verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module vrd_bist_handshake_tb \
	  -Mdir $(HANDSHAKE_BENCH_DIR)/obj -o vrd_bist_handshake_tb $(RTL_FILES) $(wildcard rtl/macros/*.sv) $(GATE_BENCH_CELL) \
	  tb/vrd_bist_handshake_tb.sv > $(HANDSHAKE_BENCH_DIR)/build.log 2>&1 || { tail -30 $(HANDSHAKE_BENCH_DIR)/build.log; exit 1; }

bist-handshake: $(HANDSHAKE_BENCH)
	@echo "bist-handshake: running, log in $(HANDSHAKE_BENCH_DIR)/run.log"
	@status=0; timeout $(HANDSHAKE_BENCH_SECONDS) $(HANDSHAKE_BENCH) > $(HANDSHAKE_BENCH_DIR)/run.log 2>&1 || status=$$?; \
	grep -E '^\[.*(trials|ERROR)|^[0-9]+ trials|BENCH' $(HANDSHAKE_BENCH_DIR)/run.log; \
	if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $(HANDSHAKE_BENCH_DIR)/run.log | grep -v '^$$' | tail -n 1)" != "BENCH PASS" ] \
	    || grep -q 'BENCH FAIL' $(HANDSHAKE_BENCH_DIR)/run.log; then \
	  echo "bist-handshake: FAIL (exit $$status)"; exit 1; fi

.PHONY: bist-handshake
