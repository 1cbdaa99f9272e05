# Layout flow, run with laypnr

FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= /usr/local/bin/laypnr
PNR_THREADS ?= 8

# Outline: full (release 2.0's) or compact, each with its settings file, build folder and pin order
PNR_OUTLINE ?= full
PNR_CONFIG_full = $(CURDIR)/flow/config.mk
PNR_CONFIG_compact = $(CURDIR)/flow/compact.mk
PNR_WORK_full = $(CURDIR)/build/flow
PNR_WORK_compact = $(CURDIR)/build/flow_compact
PNR_PIN_ORDER_full = $(CURDIR)/doc/pin_order.rst
PNR_PIN_ORDER_compact = $(CURDIR)/doc/pin_order_compact.rst
PNR_OUTLINE_INPUTS_compact = $(CURDIR)/flow/compact.mk $(sort $(wildcard $(CURDIR)/flow/compact/*.tcl))
ifeq ($(PNR_CONFIG_$(PNR_OUTLINE)),)
$(error PNR_OUTLINE is '$(PNR_OUTLINE)', expected full or compact)
endif
PNR_CONFIG = $(PNR_CONFIG_$(PNR_OUTLINE))

PNR_WORK ?= $(PNR_WORK_$(PNR_OUTLINE))
PNR_NETLIST ?= $(CURDIR)/build/synth/vrd.v
PNR_SDC ?= $(CURDIR)/constraints/func.sdc
PNR_CAPTURE_SDC ?= $(CURDIR)/constraints/capture.sdc
PNR_PIN_ORDER ?= $(PNR_PIN_ORDER_$(PNR_OUTLINE))
PNR_OPENROAD ?= openroad
PNR_RESULTS = $(PNR_WORK)/results/asap7/vrd/base
PNR_LOGS = $(PNR_WORK)/logs/asap7/vrd/base
PNR_REPORTS = $(PNR_WORK)/reports/asap7/vrd/base
PNR_STAGES = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp

# The constraints take their periods from the grade, and a record without it would start the layout
# again from the netlist
ifeq ($(VRD_GRADE),)
$(error VRD_GRADE is not set: run the layout through the Makefile, or give VRD_GRADE=1ghz)
endif

# The stock flow's make, with the project's settings and the steps of tools/pnr_steps.mk
PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/tools/pnr_steps.mk \
  DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(PNR_WORK) VRD_CHECK_OUTLINE=$(PNR_OUTLINE) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) CAPTURE_SDC_FILE=$(PNR_CAPTURE_SDC)

# Hooks of the stages after placement, which rerun only those stages
PNR_CTS_INPUTS = $(addprefix $(CURDIR)/flow/,cts.tcl post_cts.tcl timing_summary.tcl)
PNR_SKEW_INPUTS = $(CURDIR)/flow/clock_skew.tcl
PNR_ROUTE_INPUTS = $(CURDIR)/flow/route.tcl $(CURDIR)/flow/grt_reroute.tcl $(CURDIR)/flow/vt_recover.tcl $(CURDIR)/tools/routed_hold.tcl
PNR_FINAL_DEF_INPUTS = $(CURDIR)/flow/final_def.tcl
# The ECO stage's scripts run on the routed layout and are no input of it
PNR_ECO_SCRIPTS = $(wildcard $(CURDIR)/flow/eco_*.tcl)
PNR_REPORT_SCRIPTS = $(CURDIR)/flow/hold_classes.tcl

PNR_INPUTS = $(PNR_NETLIST) $(PNR_SDC) $(PNR_CAPTURE_SDC) $(CURDIR)/constraints/common.tcl $(CURDIR)/constraints/grades.tcl \
  $(filter-out $(PNR_CTS_INPUTS) $(PNR_SKEW_INPUTS) $(PNR_ROUTE_INPUTS) $(PNR_FINAL_DEF_INPUTS) $(PNR_ECO_SCRIPTS) $(PNR_REPORT_SCRIPTS),$(sort $(wildcard $(CURDIR)/flow/*.tcl))) \
  $(CURDIR)/flow/config.mk $(PNR_OUTLINE_INPUTS_$(PNR_OUTLINE)) $(CURDIR)/tools/pnr.mk $(CURDIR)/tools/pnr_steps.mk

.PHONY: place place-checks place-checks-bad floorplan-check floorplan-check-bad floorplan-check-overlap-bad \
  floorplan-check-keepout-bad floorplan-check-lockup-bad floorplan-check-utilization-bad \
  layout-images final clock-skew grade-skew final-images final-check hold-classes FORCE

# One layout run at a time, at the pinned thread count
.NOTPARALLEL:

place: $(PNR_RESULTS)/3_3_place_gp.def place-checks

# Record the content of the inputs, the tool's version and the thread count, and touch the record
# only when it changes
$(PNR_WORK)/inputs.sha256: FORCE
	@mkdir -p $(PNR_WORK)
	@sha256sum $(PNR_INPUTS) > $@.new
	@$(PNR_EXE) -version >> $@.new
	@echo "threads $(PNR_THREADS) grade $(VRD_GRADE) outline $(PNR_OUTLINE)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The same for the hooks of a later stage
define pnr-record
@mkdir -p $(PNR_WORK)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(PNR_WORK)/cts_inputs.sha256: FORCE
	$(call pnr-record,$(PNR_CTS_INPUTS))

$(PNR_WORK)/skew_inputs.sha256: FORCE
	$(call pnr-record,$(PNR_SKEW_INPUTS))

$(PNR_WORK)/route_inputs.sha256: FORCE
	$(call pnr-record,$(PNR_ROUTE_INPUTS))

$(PNR_WORK)/final_def_inputs.sha256: FORCE
	$(call pnr-record,$(PNR_FINAL_DEF_INPUTS))

# Run the stock flow from the netlist, from a clean folder, so that every hook takes effect
$(PNR_RESULTS)/3_3_place_gp.odb: $(PNR_WORK)/inputs.sha256
	rm -rf $(PNR_WORK)/results $(PNR_WORK)/logs $(PNR_WORK)/objects $(PNR_WORK)/reports $(PNR_WORK)/images
	mkdir -p $(PNR_RESULTS)
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_MAKE) -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc $@

# Save a DEF of every stage, since OpenROAD cannot read the router's odb
$(PNR_RESULTS)/3_3_place_gp.def: $(PNR_RESULTS)/3_3_place_gp.odb
	for stage in $(PNR_STAGES); do \
	  ODB_FILE=$(PNR_RESULTS)/$$stage.odb DEF_FILE=$(PNR_RESULTS)/$$stage.def \
	    $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS) $(FLOW_HOME)/scripts/write_def.tcl \
	    > $(PNR_LOGS)/$$stage.write_def.log 2>&1 || exit 1; \
	done
	cp $(PNR_RESULTS)/pin_order.rst $(PNR_PIN_ORDER)

# Stop on unconstrained endpoints, unmatched constraints, illegal macros and open supplies
place-checks: $(PNR_RESULTS)/3_3_place_gp.odb place-checks-bad
	$(PNR_MAKE) STEP_SCRIPT=$(CURDIR)/flow/check_place.tcl CHECK_MODE=func CHECK_SDC=$(PNR_SDC) \
	  do-place-checks
	$(PNR_MAKE) STEP_SCRIPT=$(CURDIR)/flow/check_place.tcl CHECK_MODE=capture CHECK_SDC=$(PNR_CAPTURE_SDC) \
	  do-place-checks

# The gate must fail on a placed layout and constraints with known faults
PNR_BAD = $(PNR_WORK)/bad
place-checks-bad: $(PNR_RESULTS)/3_3_place_gp.odb
	rm -rf $(PNR_BAD)
	mkdir -p $(PNR_BAD)/results/asap7/vrd/base $(PNR_BAD)/logs/asap7/vrd/base $(PNR_BAD)/reports/asap7/vrd/base
	cp $(PNR_RESULTS)/*.vsrc $(PNR_BAD)/results/asap7/vrd/base/
	GOOD_DB=$(PNR_RESULTS)/3_3_place_gp.odb BAD_DB=$(PNR_BAD)/results/asap7/vrd/base/3_3_place_gp.odb \
	  $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS) $(CURDIR)/tests/cases/place_gate_bad/break.tcl
	$(PNR_MAKE) WORK_HOME=$(PNR_BAD) STEP_SCRIPT=$(CURDIR)/flow/check_place.tcl CHECK_MODE=func \
	  CHECK_SDC=$(CURDIR)/tests/cases/place_gate_bad/constraints.sdc do-place-checks-bad

# Floorplan and scan targets: utilization and placement regions on the scan-inserted netlist, the rest
# on the placed DEF
floorplan-check: $(PNR_RESULTS)/3_3_place_gp.def floorplan-check-bad floorplan-check-overlap-bad floorplan-check-keepout-bad \
  floorplan-check-lockup-bad floorplan-check-utilization-bad
	$(PNR_MAKE) FLOORPLAN_DEF_FILE=$(PNR_RESULTS)/3_1_place_gp_skip_io.def CHECK_SCOPE=utilization \
	  STEP_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl PNR_OPENROAD=$(PNR_OPENROAD) do-floorplan-check
	$(PNR_MAKE) FLOORPLAN_DEF_FILE=$(PNR_RESULTS)/3_3_place_gp.def SCAN_CHAIN_FILE=$(PNR_RESULTS)/scan_chains.tsv \
	  STEP_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl PNR_OPENROAD=$(PNR_OPENROAD) do-floorplan-check

# The check must fail on a deliberately bad floorplan
floorplan-check-bad:
	$(PNR_MAKE) FLOORPLAN_DEF_FILE=$(CURDIR)/tests/cases/floorplan_bad/vrd_bad.def \
	  SCAN_CHAIN_FILE=$(CURDIR)/tests/cases/floorplan_bad/scan_chains.tsv \
	  STEP_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl PNR_OPENROAD=$(PNR_OPENROAD) do-floorplan-check-bad

# The check must fail on two overlapping placement regions with the message of the case's expected.txt,
# and with no other message that names a region, since two more regions of the case only share an edge
PNR_OVERLAP_BAD = $(CURDIR)/tests/cases/floorplan_overlap_bad
floorplan-check-overlap-bad:
	@mkdir -p $(PNR_LOGS)
	$(PNR_MAKE) FLOORPLAN_DEF_FILE=$(PNR_OVERLAP_BAD)/vrd_overlap.def SCAN_CHAIN_FILE=$(PNR_OVERLAP_BAD)/scan_chains.tsv \
	  CHECK_SCOPE=utilization CHECK_EXPECTED=$(PNR_OVERLAP_BAD)/expected.txt CHECK_EXPECTED_SCOPE=region \
	  CHECK_LOG=$(PNR_LOGS)/floorplan_check_overlap_bad.log \
	  STEP_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl PNR_OPENROAD=$(PNR_OPENROAD) do-floorplan-check-refuses

# The check must fail on a chain whose lockup latch a synchronizer first stage feeds, with the message
# of the case's expected.txt and no other message that names a synchronizer
PNR_LOCKUP_BAD = $(CURDIR)/tests/cases/scan_lockup_bad
floorplan-check-lockup-bad:
	@mkdir -p $(PNR_LOGS)
	$(PNR_MAKE) FLOORPLAN_DEF_FILE=$(PNR_LOCKUP_BAD)/vrd_lockup.def SCAN_CHAIN_FILE=$(PNR_LOCKUP_BAD)/scan_chains.tsv \
	  CHECK_EXPECTED=$(PNR_LOCKUP_BAD)/expected.txt CHECK_EXPECTED_SCOPE=synchronizer \
	  CHECK_LOG=$(PNR_LOGS)/floorplan_check_lockup_bad.log \
	  STEP_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl PNR_OPENROAD=$(PNR_OPENROAD) do-floorplan-check-refuses

# The check must fail on the outline's own placed layout with a keep-out narrower than the 20% x 25%
# corner, with the messages of the outline's expected.txt and no other message that names the keep-out
PNR_KEEPOUT_BAD = $(CURDIR)/tests/cases/floorplan_keepout_bad/$(PNR_OUTLINE)
PNR_KEEPOUT_BAD_SETTING_full = VRD_KEEPOUT_WIDTH=0.19
PNR_KEEPOUT_BAD_SETTING_compact = VRD_KEEPOUT_SIZE="28.134 62.910"
floorplan-check-keepout-bad: $(PNR_RESULTS)/3_3_place_gp.def
	$(PNR_MAKE) $(PNR_KEEPOUT_BAD_SETTING_$(PNR_OUTLINE)) FLOORPLAN_DEF_FILE=$(PNR_RESULTS)/3_1_place_gp_skip_io.def \
	  CHECK_SCOPE=utilization CHECK_EXPECTED=$(PNR_KEEPOUT_BAD)/expected.txt CHECK_EXPECTED_SCOPE=keep-out \
	  CHECK_LOG=$(PNR_LOGS)/floorplan_check_keepout_bad.log \
	  STEP_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl PNR_OPENROAD=$(PNR_OPENROAD) do-floorplan-check-refuses

# The check must fail on a netlist too large for the outline's fixed core, with the message of the
# outline's expected.txt and no other message that names the utilization
PNR_UTILIZATION_BAD = $(CURDIR)/tests/cases/floorplan_utilization_bad/$(PNR_OUTLINE)
floorplan-check-utilization-bad:
	@mkdir -p $(PNR_LOGS)
	$(PNR_MAKE) FLOORPLAN_DEF_FILE=$(PNR_UTILIZATION_BAD)/vrd_dense.def CHECK_SCOPE=utilization \
	  CHECK_EXPECTED=$(PNR_UTILIZATION_BAD)/expected.txt CHECK_EXPECTED_SCOPE=utilization \
	  CHECK_LOG=$(PNR_LOGS)/floorplan_check_utilization_bad.log \
	  STEP_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl PNR_OPENROAD=$(PNR_OPENROAD) do-floorplan-check-refuses

# Placement, density, congestion and grid pictures from the placed DEF
layout-images: $(PNR_RESULTS)/3_3_place_gp.def
	$(PNR_MAKE) LAYOUT_DEF_FILE=$(PNR_RESULTS)/3_3_place_gp.def IMAGE_DIR=$(PNR_WORK)/images \
	  STEP_SCRIPT=$(CURDIR)/scripts/layout_images.tcl PNR_OPENROAD=$(PNR_OPENROAD) do-layout-images

# Stages after global placement
# --------------------------------------------------------------------------------------------------
# Each stage saves its database and a DEF, and reruns when the stage before it or its own hooks
# change, so a run restarts from the stage that changed.

# Write the DEF of each stage named
define pnr-def
for stage in $(1); do \
  ODB_FILE=$(PNR_RESULTS)/$$stage.odb DEF_FILE=$(PNR_RESULTS)/$$stage.def \
    $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS) $(FLOW_HOME)/scripts/write_def.tcl \
    > $(PNR_LOGS)/$$stage.write_def.log 2>&1 || exit 1; \
done
endef

final: $(PNR_WORK)/final.def $(PNR_WORK)/final.gds $(PNR_WORK)/final.odb $(PNR_WORK)/final.v clock-skew

# Repair the placed design's slew and load, and legalize it
$(PNR_RESULTS)/3_place.odb: $(PNR_RESULTS)/3_3_place_gp.def
	$(PNR_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call pnr-def,3_4_place_resized 3_5_place_dp)

# Build the clock trees, match ctrl to core, and repair setup and hold
$(PNR_RESULTS)/4_cts.odb: $(PNR_RESULTS)/3_place.odb $(PNR_WORK)/cts_inputs.sha256
	$(PNR_MAKE) do-4_1_cts do-4_cts
	$(call pnr-def,4_1_cts)

# Report the skew between the trees at SS, TT and FF, after the tree on estimates and on the
# routed design on extracted wires
clock-skew: $(PNR_REPORTS)/4_clock_skew.rpt $(PNR_REPORTS)/6_clock_skew.rpt

$(PNR_REPORTS)/4_clock_skew.rpt: $(PNR_RESULTS)/4_cts.odb $(PNR_WORK)/skew_inputs.sha256
	$(PNR_MAKE) STEP_SCRIPT=$(CURDIR)/flow/clock_skew.tcl SKEW_DB=$(PNR_RESULTS)/4_cts.odb \
	  SKEW_SDC=$(PNR_SDC) SKEW_PARASITICS=placement SKEW_REPORT=$@.new do-clock-skew
	mv $@.new $@

# The routed layout's skew under the constraints of SKEW_GRADE, which give the clocks' periods. The
# layout stays the one built at VRD_GRADE: the grade goes to the report's session alone.
SKEW_GRADE ?= $(VRD_GRADE)
grade-skew: $(PNR_RESULTS)/6_final.odb $(PNR_WORK)/skew_inputs.sha256
	$(PNR_MAKE) VRD_GRADE=$(SKEW_GRADE) STEP_SCRIPT=$(CURDIR)/flow/clock_skew.tcl SKEW_DB=$(PNR_RESULTS)/6_final.odb \
	  SKEW_SDC=$(PNR_SDC) SKEW_PARASITICS=extraction SKEW_REPORT=$(PNR_REPORTS)/6_clock_skew_$(SKEW_GRADE).rpt.new do-clock-skew
	mv $(PNR_REPORTS)/6_clock_skew_$(SKEW_GRADE).rpt.new $(PNR_REPORTS)/6_clock_skew_$(SKEW_GRADE).rpt
	@echo "Clock skew at the $(SKEW_GRADE) grade, on $(PNR_RESULTS)/6_final.odb, laid out at the $(VRD_GRADE) grade:"
	@cat $(PNR_REPORTS)/6_clock_skew_$(SKEW_GRADE).rpt

$(PNR_REPORTS)/6_clock_skew.rpt: $(PNR_RESULTS)/6_final.odb $(PNR_WORK)/skew_inputs.sha256
	$(PNR_MAKE) STEP_SCRIPT=$(CURDIR)/flow/clock_skew.tcl SKEW_DB=$(PNR_RESULTS)/6_final.odb \
	  SKEW_SDC=$(PNR_SDC) SKEW_PARASITICS=extraction SKEW_REPORT=$@.new do-clock-skew
	mv $@.new $@

# Route globally and repair on the global routes
$(PNR_RESULTS)/5_1_grt.odb: $(PNR_RESULTS)/4_cts.odb $(PNR_WORK)/route_inputs.sha256
	$(PNR_MAKE) do-5_1_grt
	$(call pnr-def,5_1_grt)

# Route in detail and repair antennas, unless the overflow gate stops it, then repair hold on
# extracted wires in a stage of its own, which keeps the database before it as
# 5_2_route_unrepaired.odb
PNR_HOLD_SCRIPT = $(CURDIR)/tools/routed_hold.tcl

$(PNR_RESULTS)/5_2_route.odb: $(PNR_RESULTS)/5_1_grt.odb
	$(PNR_MAKE) STEP_SCRIPT=$(CURDIR)/scripts/overflow_gate.py do-overflow-gate
	$(PNR_MAKE) do-5_2_route
ifneq ($(PNR_HOLD_SCRIPT),)
	mv $@ $(PNR_RESULTS)/5_2_route_unrepaired.odb
	$(PNR_MAKE) STEP_SCRIPT=$(PNR_HOLD_SCRIPT) do-routed-hold
endif
	$(call pnr-def,5_2_route)

# Hold slack by path class at the fast corner, on a database of the results (HOLD_DB, 5_2_route.odb
# by default) with extracted or estimated wires (HOLD_WIRES)
HOLD_DB ?= 5_2_route.odb
HOLD_WIRES ?= extracted
HOLD_LIMIT ?= 20

hold-classes:
	$(PNR_MAKE) STEP_SCRIPT=$(CURDIR)/flow/hold_classes.tcl VRD_HOLD_DB=$(HOLD_DB) VRD_HOLD_WIRES=$(HOLD_WIRES) \
	  VRD_HOLD_LIMIT=$(HOLD_LIMIT) do-hold-classes

# Fill every row
$(PNR_RESULTS)/5_route.odb: $(PNR_RESULTS)/5_2_route.odb
	$(PNR_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call pnr-def,5_3_fillcell)

# Write the final database, DEF and netlist, with the final report
$(PNR_RESULTS)/6_final.odb: $(PNR_RESULTS)/5_route.odb
	$(PNR_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# Merge the cells' and the macros' layouts into the GDS
$(PNR_RESULTS)/6_final.gds: $(PNR_RESULTS)/6_final.odb
	$(PNR_MAKE) do-gds

# Copy the results to the paths that sign-off reads
$(PNR_WORK)/final.odb $(PNR_WORK)/final.v: $(PNR_RESULTS)/6_final.odb
	cp $(PNR_RESULTS)/6_final$(suffix $@) $@

# Write the final DEF from the database with the keep-out's routing blockages, which the stock
# final step deletes, and put the scan chains beside it for the netlist simulations
$(PNR_WORK)/final.def: $(PNR_RESULTS)/6_final.odb $(PNR_WORK)/final_def_inputs.sha256
	$(PNR_MAKE) STEP_SCRIPT=$(CURDIR)/flow/final_def.tcl FINAL_ODB=$< FINAL_DEF=$@.new do-final-def
	cp $(PNR_RESULTS)/scan_chains.tsv $(PNR_RESULTS)/scan_summary.tsv $(PNR_WORK)/
	mv $@.new $@

$(PNR_WORK)/final.gds: $(PNR_RESULTS)/6_final.gds
	cp $< $@

# Floorplan, scan and threshold-voltage targets on the routed layout, with the utilization and the
# placement regions of the scan-inserted netlist, since the regions end at global placement
final-check: $(PNR_WORK)/final.def floorplan-check-bad floorplan-check-overlap-bad floorplan-check-keepout-bad \
  floorplan-check-lockup-bad floorplan-check-utilization-bad
	$(PNR_MAKE) FLOORPLAN_DEF_FILE=$(PNR_RESULTS)/3_1_place_gp_skip_io.def CHECK_SCOPE=utilization \
	  STEP_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl PNR_OPENROAD=$(PNR_OPENROAD) do-floorplan-check
	$(PNR_MAKE) FLOORPLAN_DEF_FILE=$(PNR_WORK)/final.def SCAN_CHAIN_FILE=$(PNR_WORK)/scan_chains.tsv \
	  STEP_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl PNR_OPENROAD=$(PNR_OPENROAD) do-floorplan-check

# Pictures of the routed layout
final-images: $(PNR_WORK)/final.def
	$(PNR_MAKE) LAYOUT_DEF_FILE=$(PNR_WORK)/final.def IMAGE_DIR=$(PNR_WORK)/images/final \
	  STEP_SCRIPT=$(CURDIR)/scripts/layout_images.tcl PNR_OPENROAD=$(PNR_OPENROAD) do-layout-images

# Layout changed after routing
# --------------------------------------------------------------------------------------------------
# A metal-only change keeps the base layout's cells and chains, so it is held to the same targets.
# The spares that it uses are named in CHANGED_SPARES, and the check takes those as used.

CHANGED_DEF ?= $(PNR_WORK)/final.def
CHANGED_ODB ?= $(PNR_WORK)/final.odb
CHANGED_CHAINS ?= $(PNR_WORK)/scan_chains.tsv
CHANGED_SPARES ?=
CHANGED_BAD = $(CURDIR)/tests/cases/spares_used_bad

.PHONY: changed-check changed-check-bad changed-skew

# Floorplan, scan and threshold-voltage targets on the changed DEF
changed-check: floorplan-check-bad floorplan-check-overlap-bad changed-check-bad
	@mkdir -p $(PNR_LOGS)
	$(PNR_MAKE) FLOORPLAN_DEF_FILE=$(CHANGED_DEF) SCAN_CHAIN_FILE=$(CHANGED_CHAINS) USED_SPARES_FILE=$(CHANGED_SPARES) \
	  STEP_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl PNR_OPENROAD=$(PNR_OPENROAD) do-floorplan-check

# The check must refuse a list of used spares that leaves one out, names an unused one and names a
# cell that the layout lacks, with each message of the case's expected.txt
changed-check-bad:
	@mkdir -p $(PNR_LOGS)
	$(PNR_MAKE) FLOORPLAN_DEF_FILE=$(CHANGED_DEF) SCAN_CHAIN_FILE=$(CHANGED_CHAINS) \
	  USED_SPARES_FILE=$(CHANGED_BAD)/spares_used.txt CHECK_EXPECTED=$(CHANGED_BAD)/expected.txt \
	  CHECK_LOG=$(PNR_LOGS)/floorplan_check_spares_used_bad.log \
	  STEP_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl PNR_OPENROAD=$(PNR_OPENROAD) do-floorplan-check-refuses

# Skew between the trees at SS, TT and FF on the changed database's extracted wires
changed-skew:
	@mkdir -p $(PNR_LOGS)
	$(PNR_MAKE) STEP_SCRIPT=$(CURDIR)/flow/clock_skew.tcl SKEW_DB=$(CHANGED_ODB) SKEW_SDC=$(PNR_SDC) \
	  SKEW_PARASITICS=extraction SKEW_REPORT=$(PNR_REPORTS)/6_clock_skew.rpt.new do-clock-skew
	mv $(PNR_REPORTS)/6_clock_skew.rpt.new $(PNR_REPORTS)/6_clock_skew.rpt
