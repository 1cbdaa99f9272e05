# Hand-off views of the routed block, written by laypnr

ifeq ($(HANDOFF_STEP),)

FLOW_HOME ?= /opt/orfs/flow
HANDOFF_EXE ?= /usr/local/bin/laypnr
HANDOFF_THREADS ?= 4
HANDOFF_FLOW ?= $(CURDIR)/build/flow
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_WORK ?= $(CURDIR)/build/handoff-work
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift capture mbist
HANDOFF_CHECK = python3 $(CURDIR)/scripts/check_handoff.py --def $(HANDOFF_FLOW)/final.def

# The stock flow's make, with the project's settings and the steps at the end of this file.
# Its own folders go under the work folder, so nothing is written beside the routed layout.
HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/tools/handoff.mk \
  HANDOFF_STEP=1 DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(HANDOFF_WORK)/flow \
  OPENROAD_EXE=$(HANDOFF_EXE) NUM_CORES=$(HANDOFF_THREADS)

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,vrd.gds vrd.lef vrd.v \
  $(foreach corner,$(HANDOFF_CORNERS),vrd_$(corner).lib vrd_$(corner).spef) \
  $(addsuffix .sdc,$(HANDOFF_MODES)) common.tcl)

# Inputs of every view besides its own
HANDOFF_COMMON_INPUTS = $(CURDIR)/flow/config.mk $(CURDIR)/flow/geometry.tcl $(CURDIR)/scripts/check_handoff.py \
  $(CURDIR)/tools/handoff.mk

.PHONY: handoff handoff-check-bad FORCE

# One router session at a time
.NOTPARALLEL: handoff $(HANDOFF_DIR)/MANIFEST

handoff: handoff-check-bad $(HANDOFF_DIR)/MANIFEST
	@echo "Hand-off: views in $(HANDOFF_DIR)"
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS)) MANIFEST

# The views start from the routed layout, which make layout writes. They never run the layout
# themselves.
$(HANDOFF_FLOW)/final.odb $(HANDOFF_FLOW)/final.def $(HANDOFF_FLOW)/final.gds:
	@echo "Hand-off: $@ is missing, run make layout first"
	@exit 1

# Record the content of the inputs, the tool's version and the thread count, and touch the
# record only when it changes
define handoff-record
@mkdir -p $(HANDOFF_WORK)
@sha256sum $(1) > $@.new
@$(HANDOFF_EXE) -version >> $@.new
@echo "threads $(HANDOFF_THREADS)" >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(HANDOFF_WORK)/gds.sha256: $(HANDOFF_FLOW)/final.gds $(HANDOFF_FLOW)/final.def FORCE
	$(call handoff-record,$(HANDOFF_FLOW)/final.gds $(HANDOFF_COMMON_INPUTS))

$(HANDOFF_WORK)/abstract.sha256: $(HANDOFF_FLOW)/final.odb $(HANDOFF_FLOW)/final.def FORCE
	$(call handoff-record,$(HANDOFF_FLOW)/final.odb $(HANDOFF_FLOW)/final.def \
	  $(CURDIR)/flow/handoff_abstract.tcl $(HANDOFF_COMMON_INPUTS))

HANDOFF_TIMING_RECORDS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/timing_$(corner).sha256)

$(HANDOFF_TIMING_RECORDS): $(HANDOFF_WORK)/timing_%.sha256: $(HANDOFF_FLOW)/final.odb $(HANDOFF_FLOW)/final.def FORCE
	$(call handoff-record,$(HANDOFF_FLOW)/final.odb $(HANDOFF_FLOW)/final.def \
	  $(CURDIR)/flow/handoff_timing.tcl $(CURDIR)/constraints/func.sdc $(CURDIR)/constraints/common.tcl \
	  /opt/signoff/sdc.tcl $(HANDOFF_COMMON_INPUTS))

# Copy the routed GDS as the flow wrote it
$(HANDOFF_DIR)/vrd.gds: $(HANDOFF_WORK)/gds.sha256
	@echo "Hand-off: copying the routed GDS"
	@mkdir -p $(HANDOFF_WORK)/views $(@D)
	cp $(HANDOFF_FLOW)/final.gds $(HANDOFF_WORK)/views/vrd.gds
	$(HANDOFF_CHECK) --gds $(HANDOFF_WORK)/views/vrd.gds --gds-source $(HANDOFF_FLOW)/final.gds
	mv $(HANDOFF_WORK)/views/vrd.gds $@

# Write the abstract and the netlist from the final database in one session, then check both
$(HANDOFF_DIR)/vrd.lef $(HANDOFF_DIR)/vrd.v &: $(HANDOFF_WORK)/abstract.sha256
	@echo "Hand-off: abstract and netlist from final.odb, $(HANDOFF_THREADS) threads"
	@mkdir -p $(HANDOFF_WORK)/views $(HANDOFF_DIR)
	@rm -f $(HANDOFF_WORK)/views/vrd.lef $(HANDOFF_WORK)/views/vrd.v
	$(HANDOFF_MAKE) STEP_SCRIPT=$(CURDIR)/flow/handoff_abstract.tcl HANDOFF_ODB=$(HANDOFF_FLOW)/final.odb \
	  HANDOFF_LEF=$(HANDOFF_WORK)/views/vrd.lef HANDOFF_NETLIST=$(HANDOFF_WORK)/views/vrd.v do-handoff-abstract
	$(HANDOFF_CHECK) --lef $(HANDOFF_WORK)/views/vrd.lef --netlist $(HANDOFF_WORK)/views/vrd.v
	mv $(HANDOFF_WORK)/views/vrd.lef $(HANDOFF_WORK)/views/vrd.v $(HANDOFF_DIR)/

# Write one corner's SPEF and timing model in a session that loads that corner alone, then
# check both. The constraints are a copy without set_driving_cell, because the timing model
# would count the clock port's driver into every arc.
$(HANDOFF_DIR)/vrd_%.lib $(HANDOFF_DIR)/vrd_%.spef: $(HANDOFF_WORK)/timing_%.sha256
	@echo "Hand-off: $* timing model and parasitics from final.odb, $(HANDOFF_THREADS) threads"
	@mkdir -p $(HANDOFF_WORK)/views $(HANDOFF_WORK)/sdc_$* $(HANDOFF_DIR)
	@rm -f $(HANDOFF_WORK)/views/vrd_$*.lib $(HANDOFF_WORK)/views/vrd_$*.spef
	cp $(CURDIR)/constraints/func.sdc $(HANDOFF_WORK)/sdc_$*/
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $(CURDIR)/constraints/common.tcl \
	  > $(HANDOFF_WORK)/sdc_$*/common.tcl
	@if ! grep -q '^[[:space:]]*set_driving_cell[[:space:]]' $(CURDIR)/constraints/common.tcl \
	    || grep -q 'set_driving_cell' $(HANDOFF_WORK)/sdc_$*/common.tcl \
	    || grep -q 'set_driving_cell.*\\$$' $(CURDIR)/constraints/common.tcl; then \
	  echo "Hand-off: set_driving_cell is not one whole line of constraints/common.tcl, so no copy without it"; \
	  exit 1; \
	fi
	$(HANDOFF_MAKE) STEP_SCRIPT=$(CURDIR)/flow/handoff_timing.tcl HANDOFF_CORNER=$* \
	  HANDOFF_ODB=$(HANDOFF_FLOW)/final.odb HANDOFF_SDC=$(HANDOFF_WORK)/sdc_$*/func.sdc \
	  HANDOFF_LIB=$(HANDOFF_WORK)/views/vrd_$*.lib HANDOFF_SPEF=$(HANDOFF_WORK)/views/vrd_$*.spef \
	  do-handoff-timing
	$(HANDOFF_CHECK) --lib $*=$(HANDOFF_WORK)/views/vrd_$*.lib --spef $(HANDOFF_WORK)/views/vrd_$*.spef
	mv $(HANDOFF_WORK)/views/vrd_$*.lib $(HANDOFF_WORK)/views/vrd_$*.spef $(HANDOFF_DIR)/

# Copy the constraints of every mode as they are
$(HANDOFF_DIR)/%.sdc: $(CURDIR)/constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/common.tcl: $(CURDIR)/constraints/common.tcl
	@mkdir -p $(@D)
	cp $< $@

# List every view with its SHA-256, the commit and whether the work tree was clean
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_VIEWS)
	@echo "Hand-off: writing the manifest"
	@commit=$$(git -C $(CURDIR) rev-parse HEAD) || exit 1; \
	changes=$$(git -C $(CURDIR) --no-optional-locks status --porcelain) || exit 1; \
	{ \
	  echo "Veery-VRD hand-off views, written by make handoff (tools/handoff.mk)"; \
	  echo; \
	  echo "commit $$commit"; \
	  if [ -z "$$changes" ]; then echo "work tree clean"; \
	  else echo "work tree not clean, $$(echo "$$changes" | wc -l) paths changed:"; echo "$$changes" | sed 's/^/  /'; fi; \
	  echo; \
	  echo "routed layout"; \
	  (cd $(HANDOFF_FLOW) && sha256sum final.odb final.def final.gds); \
	  echo; \
	  echo "views"; \
	  (cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS))); \
	} > $@.new
	@mv $@.new $@
	@sed -n '3,4p' $@

# The checks must fail on views with known faults, each for its own reason
HANDOFF_BAD = $(CURDIR)/tests/cases/handoff_bad
HANDOFF_BAD_CASES = \
  "--lef $(HANDOFF_BAD)/pin_missing.lef|port tdo has no PIN" \
  "--lef $(HANDOFF_BAD)/keepout_open.lef|keep-out not blocked on M7" \
  "--lib TT=$(HANDOFF_BAD)/pin_missing.lib|port s_axil_awaddr[1] has no pin" \
  "--spef $(HANDOFF_BAD)/net_missing.spef|wired net u_tap.tdo_next has no D_NET" \
  "--netlist $(HANDOFF_BAD)/filler.v|instances of physical-only FILLERxp5_ASAP7_75t_R" \
  "--gds $(HANDOFF_BAD)/not_gds.gds|no GDSII HEADER record" \
  "--gds $(HANDOFF_BAD)/header_only.gds --gds-source $(HANDOFF_BAD)/not_gds.gds|no ENDLIB record"

handoff-check-bad:
	@echo "Hand-off: checking the bad cases in tests/cases/handoff_bad"
	@mkdir -p $(HANDOFF_WORK)
	@for case in $(HANDOFF_BAD_CASES); do \
	  options=$${case%%|*}; expected=$${case#*|}; \
	  if python3 $(CURDIR)/scripts/check_handoff.py --def $(HANDOFF_BAD)/vrd.def $$options \
	      > $(HANDOFF_WORK)/bad_case.log 2>&1; then \
	    cat $(HANDOFF_WORK)/bad_case.log; echo "Hand-off: the check passed a bad view ($$options)"; exit 1; \
	  fi; \
	  if ! grep -qF "$$expected" $(HANDOFF_WORK)/bad_case.log; then \
	    cat $(HANDOFF_WORK)/bad_case.log; echo "Hand-off: the check failed on $$options, but not with '$$expected'"; \
	    exit 1; \
	  fi; \
	  echo "Hand-off: the check failed on $$options, as it must: $$expected"; \
	done

FORCE:

else

# Steps run inside the stock flow's make, with its settings
# --------------------------------------------------------------------------------------------------

.PHONY: do-handoff-abstract do-handoff-timing

do-handoff-abstract:
	mkdir -p $(LOG_DIR)
	set -o pipefail; $(OPENROAD_CMD) $(STEP_SCRIPT) 2>&1 | tee $(LOG_DIR)/handoff_abstract.log

# One corner a session: the cells' views of that corner, and the macros' typical views
HANDOFF_LIBS_SS = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
HANDOFF_LIBS_TT = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
HANDOFF_LIBS_FF = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

do-handoff-timing:
	mkdir -p $(LOG_DIR)
	set -o pipefail; HANDOFF_LIBS="$(HANDOFF_LIBS_$(HANDOFF_CORNER))" $(OPENROAD_CMD) $(STEP_SCRIPT) 2>&1 \
	  | tee $(LOG_DIR)/handoff_timing_$(HANDOFF_CORNER).log

endif
