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

CI_STEPS := signoff-quick signoff-quick-1.1 xcheck place equivalence early check-floorplan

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

# Release 1.1 steps on the changed layout. Each runs the patched copy's own scripts and benches, so
# that the patch reaches them, and writes under build/eco. The scan chains are release 1.0's,
# because the change moves no cell.
ECO_ROOT := $(CURDIR)/$(ECO_DIR)
ECO_CHAINS := $(CURDIR)/$(BUILD)/flow/scan_chains.tsv
ECO_CHAIN_SUMMARY := $(CURDIR)/$(BUILD)/flow/scan_summary.tsv
ECO_STEPS := signoff-run-1.1 eco-paths xcheck-1.1 scan-sim-1.1 bist-sim-1.1 final-check-1.1 skew-report-1.1 handoff-1.1 \
  unit-map-1.1

# Stop a step whose input is missing, rather than build the ECO inside it
define eco-inputs
@for file in $(1); do \
  [ -f $$file ] || { echo "$@: $$file is missing, run make eco first"; exit 1; }; \
done
endef

signoff-1.1: power-views layout eco-patch eco-synth eco | $(BUILD)
	$(call run-steps,$(ECO_STEPS),signoff-1.1)

release-1.1: power-views layout eco-patch eco-synth eco | $(BUILD)
	$(call run-steps,$(ECO_STEPS),release-1.1,SIGNOFF_FLAGS="$(SIGNOFF_FLAGS) --release")

# The patched copy's design and bench checks, which CI runs so that the patch keeps applying and passing
signoff-quick-1.1: eco-patch power-views
	signoff run signoff/vrd_1_1.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff-quick-1.1

signoff-run-1.1: power-views
	signoff run signoff/vrd_1_1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-1.1

# Four-state reset check on the patched RTL
xcheck-1.1: eco-patch
	bash $(ECO_COPY)/tools/xcheck.sh --build $(ECO_ROOT)/xcheck

# Scan flush and capture, and BIST through the TAP, on the netlist of the changed DEF
ECO_NETSIM_ARGS = --def $(ECO_ROOT)/final.def --chains $(ECO_CHAINS) --summary $(ECO_CHAIN_SUMMARY) \
  --build $(ECO_ROOT)/netsim

scan-sim-1.1: eco-patch
	$(call eco-inputs,$(ECO_DIR)/final.def $(ECO_CHAINS) $(ECO_CHAIN_SUMMARY))
	bash $(ECO_COPY)/tools/netlist_sim.sh $(ECO_NETSIM_ARGS) scan

bist-sim-1.1: eco-patch
	$(call eco-inputs,$(ECO_DIR)/final.def $(ECO_CHAINS) $(ECO_CHAIN_SUMMARY))
	bash $(ECO_COPY)/tools/netlist_sim.sh $(ECO_NETSIM_ARGS) bist

# Floorplan, scan and SLVT targets on the changed DEF, with the spares of spares_used.txt as used
ECO_LAYOUT_MAKE = $(MAKE) --no-print-directory -C $(ECO_COPY) -f tools/pnr.mk PNR_THREADS=$(THREADS) \
  PNR_NETLIST=$(ECO_ROOT)/final.v

final-check-1.1: eco-patch
	$(call eco-inputs,$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/spares_used.txt $(ECO_CHAINS))
	$(ECO_LAYOUT_MAKE) PNR_WORK=$(ECO_ROOT)/check CHANGED_DEF=$(ECO_ROOT)/final.def CHANGED_CHAINS=$(ECO_CHAINS) \
	  CHANGED_SPARES=$(ECO_ROOT)/spares_used.txt changed-check

# Clock tree arrivals at SS, TT and FF, extracted from the changed layout's database
ECO_SKEW_REPORT := $(ECO_DIR)/reports/asap7/vrd/base/6_clock_skew.rpt
ECO_BASE_SKEW_REPORT := $(BUILD)/flow/reports/asap7/vrd/base/6_clock_skew.rpt

skew-report-1.1: eco-patch
	$(call eco-inputs,$(ECO_DIR)/final.odb $(ECO_DIR)/final.v)
	@rm -f $(ECO_SKEW_REPORT)
	$(ECO_LAYOUT_MAKE) PNR_WORK=$(ECO_ROOT) CHANGED_ODB=$(ECO_ROOT)/final.odb changed-skew > $(ECO_DIR)/skew.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/skew.log; exit 1; }
	@echo "skew-report-1.1: measured on $(ECO_DIR)/final.odb, log in $(ECO_DIR)/skew.log"
	@cat $(ECO_SKEW_REPORT)
	@if [ ! -f $(ECO_BASE_SKEW_REPORT) ]; then \
	  echo "skew-report-1.1: no release 1.0 report in $(ECO_BASE_SKEW_REPORT) to compare with"; \
	elif cmp -s $(ECO_SKEW_REPORT) $(ECO_BASE_SKEW_REPORT); then \
	  echo "skew-report-1.1: every figure equals release 1.0's"; \
	else \
	  echo "skew-report-1.1: lines that differ from release 1.0's (<) on the changed layout (>):"; \
	  diff $(ECO_BASE_SKEW_REPORT) $(ECO_SKEW_REPORT) | grep '^[<>]' || true; \
	fi

# Hand-off views of the changed layout, compared with release 1.0's, whose abstract and pin order
# must not change
ECO_HANDOFF_MAKE = $(MAKE) --no-print-directory -C $(ECO_COPY) -f tools/handoff.mk HANDOFF_FLOW=$(ECO_ROOT) \
  HANDOFF_CHAINS=$(CURDIR)/$(BUILD)/flow HANDOFF_REPO=$(CURDIR) HANDOFF_DIR=$(ECO_ROOT)/handoff \
  HANDOFF_WORK=$(ECO_ROOT)/handoff-work HANDOFF_SIGNOFF_RECORD=$(CURDIR)/runs/r14_spare_cells.rst
ECO_COMPARE = python3 $(ECO_COPY)/scripts/compare_handoff.py

handoff-1.1: eco-patch handoff compare-handoff-bad
	$(call eco-inputs,$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_CHAINS) $(ECO_CHAIN_SUMMARY))
	$(ECO_HANDOFF_MAKE) handoff
	$(ECO_COMPARE) --base $(CURDIR)/$(BUILD)/handoff --changed $(ECO_ROOT)/handoff \
	  --report $(ECO_DIR)/handoff_comparison.txt

# The comparison must fail on each bad folder, with its own message
COMPARE_BAD := $(ECO_COPY)/tests/cases/handoff_compare_bad
COMPARE_BAD_CASES := "lef_changed|vrd.lef differs from the base: PIN tdo has other shapes" \
  "obs_changed|vrd.lef differs from the base, line 26 of the text outside the pins" \
  "pins_swapped|pin order on the south edge differs at position 3" \
  "view_missing|view_missing/vrd.def is missing"

compare-handoff-bad: eco-patch
	@for case in $(COMPARE_BAD_CASES); do \
	  folder=$${case%%|*}; expected=$${case#*|}; \
	  if $(ECO_COMPARE) --base $(COMPARE_BAD)/base --changed $(COMPARE_BAD)/$$folder > $(ECO_DIR)/compare_bad.log 2>&1; then \
	    cat $(ECO_DIR)/compare_bad.log; echo "compare-handoff-bad: the comparison passed $$folder"; exit 1; \
	  fi; \
	  if ! grep -qF "$$expected" $(ECO_DIR)/compare_bad.log; then \
	    cat $(ECO_DIR)/compare_bad.log; echo "compare-handoff-bad: $$folder failed, but not with '$$expected'"; exit 1; \
	  fi; \
	  echo "compare-handoff-bad: the comparison failed on $$folder, as it must: $$expected"; \
	done

clean:
	rm -rf $(BUILD)/*

FORCE:

.PHONY: power-views synth equivalence bench model xcheck scan-sim bist-sim place unit-maps early check-floorplan layout signoff \
  signoff-run release final-check skew-report signoff-quick handoff handoff-check-bad ci clean FORCE \
  eco-patch eco-synth unit-map-1.1 signoff-quick-1.1 signoff-1.1 release-1.1 signoff-run-1.1 xcheck-1.1 scan-sim-1.1 bist-sim-1.1 final-check-1.1 \
  skew-report-1.1 handoff-1.1 compare-handoff-bad
