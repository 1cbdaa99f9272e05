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

signoff: power-views layout
	signoff run signoff/vrd.toml -j $(SIGNOFF_JOBS)

signoff-quick: power-views
	signoff run signoff/vrd.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants

# Run every CI step, count the results, and fail if any step failed
CI_STEPS := signoff-quick xcheck place equivalence early check-floorplan

ci: | $(BUILD)
	@passed=0; failed=0; failures=""; start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step started at $$(date +%T)"; \
	  if $(MAKE) --no-print-directory $$step ALREADY_PLACED=1 EQUIV_DESIGN=$(PLACED_DEF); then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	[ -z "$$failures" ] || echo "ci: failed:$$failures"; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)/*

FORCE:

.PHONY: power-views synth equivalence bench model xcheck scan-sim bist-sim place early check-floorplan layout signoff signoff-quick ci clean FORCE
