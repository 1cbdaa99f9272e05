# Layout steps run inside the stock flow's make, with its settings

.PHONY: do-place-checks do-place-checks-bad do-floorplan-check do-floorplan-check-bad do-layout-images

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

do-layout-images:
	mkdir -p $(IMAGE_DIR)
	QT_QPA_PLATFORM=offscreen $(PNR_OPENROAD) -exit -no_init -threads $(NUM_CORES) $(STEP_SCRIPT)
