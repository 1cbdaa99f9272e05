# Layout steps run inside the stock flow's make, with its settings

.PHONY: do-place-checks do-place-checks-bad do-floorplan-check do-floorplan-check-bad do-layout-images do-clock-skew \
  do-final-def do-floorplan-check-refuses do-routed-hold do-overflow-gate do-hold-classes

do-place-checks:
	set -o pipefail; $(OPENROAD_CMD) $(STEP_SCRIPT) 2>&1 | tee $(LOG_DIR)/3_3_place_checks_$(CHECK_MODE).log

do-place-checks-bad:
	if $(OPENROAD_CMD) $(STEP_SCRIPT); then \
	  echo "Placement gate passed a bad layout"; exit 1; \
	fi
	echo "Placement gate failed on the bad layout, as it must"

do-floorplan-check:
	set -o pipefail; $(PNR_OPENROAD) -exit -no_init -threads $(NUM_CORES) $(STEP_SCRIPT) 2>&1 \
	  | tee $(LOG_DIR)/floorplan_check_$(notdir $(basename $(FLOORPLAN_DEF_FILE))).log

do-floorplan-check-bad:
	if $(PNR_OPENROAD) -exit -no_init -threads $(NUM_CORES) $(STEP_SCRIPT); then \
	  echo "Floorplan check passed a bad floorplan"; exit 1; \
	fi
	echo "Floorplan check failed on the bad floorplan, as it must"

# The check must fail, and print every line of CHECK_EXPECTED. CHECK_EXPECTED_SCOPE, a grep -E pattern,
# narrows the case further: every FAIL line that it matches must be one of the expected lines.
do-floorplan-check-refuses:
	[ -s $(CHECK_EXPECTED) ] || { echo "Floorplan check: no expected messages in $(CHECK_EXPECTED)"; exit 1; }
	if $(PNR_OPENROAD) -exit -no_init -threads $(NUM_CORES) $(STEP_SCRIPT) > $(CHECK_LOG) 2>&1; then \
	  echo "Floorplan check passed a bad input, log in $(CHECK_LOG)"; exit 1; \
	fi
	while IFS= read -r line; do \
	  grep -qxF -- "$$line" $(CHECK_LOG) \
	    || { echo "Floorplan check failed, but without '$$line', log in $(CHECK_LOG)"; exit 1; }; \
	done < $(CHECK_EXPECTED)
	[ -z '$(CHECK_EXPECTED_SCOPE)' ] || grep '^FAIL: ' $(CHECK_LOG) | grep -E -- '$(CHECK_EXPECTED_SCOPE)' \
	  | while IFS= read -r line; do \
	      grep -qxF -- "$$line" $(CHECK_EXPECTED) \
	        || { echo "Floorplan check failed with the unexpected '$$line', log in $(CHECK_LOG)"; exit 1; }; \
	    done
	echo "Floorplan check failed on the bad input, as it must, with each of the $$(grep -c . $(CHECK_EXPECTED)) expected messages"

do-layout-images:
	mkdir -p $(IMAGE_DIR)
	QT_QPA_PLATFORM=offscreen $(PNR_OPENROAD) -exit -no_init -threads $(NUM_CORES) $(STEP_SCRIPT)

# Skew between the clock trees at every corner, one corner a session
SKEW_CORNER_LIBS_SS = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
SKEW_CORNER_LIBS_TT = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
SKEW_CORNER_LIBS_FF = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

do-clock-skew:
	mkdir -p $(dir $(SKEW_REPORT))
	printf '%-4s %-20s %8s %10s %10s %10s\n' corner clock registers "mean ps" "min ps" "max ps" > $(SKEW_REPORT)
	set -o pipefail; $(foreach corner,SS TT FF,\
	  SKEW_CORNER=$(corner) SKEW_LIBS="$(SKEW_CORNER_LIBS_$(corner))" $(OPENROAD_CMD) $(STEP_SCRIPT) 2>&1 \
	    | tee -a $(LOG_DIR)/$(basename $(basename $(notdir $(SKEW_REPORT)))).log &&) true

do-final-def:
	set -o pipefail; $(OPENROAD_CMD) $(STEP_SCRIPT) 2>&1 | tee $(LOG_DIR)/6_final_def.log

do-routed-hold:
	set -o pipefail; $(OPENROAD_CMD) $(STEP_SCRIPT) 2>&1 | tee $(LOG_DIR)/5_2_route_hold.log

do-hold-classes:
	set -o pipefail; VRD_HOLD_DB=$(VRD_HOLD_DB) VRD_HOLD_WIRES=$(VRD_HOLD_WIRES) VRD_HOLD_LIMIT=$(VRD_HOLD_LIMIT) \
	  $(OPENROAD_CMD) $(STEP_SCRIPT) 2>&1 | tee $(LOG_DIR)/hold_classes_$(basename $(VRD_HOLD_DB))_$(VRD_HOLD_WIRES).log

# Check the global-route overflow against the macros' channels before detailed routing: the first
# route, and the last one, whose routes detailed routing takes. That is the complete route again
# after the repairs where VRD_GRT_REROUTE is 1, and else the incremental route after the last repair.
# OVERFLOW_GATE_ARGS can give other bounds.
OVERFLOW_LAST_ROUTE = $(if $(filter 1,$(VRD_GRT_REROUTE)),--rerouted $(REPORTS_DIR)/congestion_rerouted.rpt,\
  --incremental $(REPORTS_DIR)/congestion_post_recover_power.rpt)
do-overflow-gate:
	set -o pipefail; python3 $(STEP_SCRIPT) --def $(RESULTS_DIR)/5_1_grt.def --lef $(ADDITIONAL_LEFS) \
	  --report $(REPORTS_DIR)/congestion.rpt $(OVERFLOW_LAST_ROUTE) \
	  --log $(LOG_DIR)/5_1_grt.log $(OVERFLOW_GATE_ARGS) 2>&1 | tee $(LOG_DIR)/5_1_overflow_gate.log
