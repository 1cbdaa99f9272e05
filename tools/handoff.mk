# Hand-off views of the routed block, written by laypnr

ifeq ($(HANDOFF_STEP),)

FLOW_HOME ?= /opt/orfs/flow
HANDOFF_EXE ?= /usr/local/bin/laypnr
HANDOFF_OPENROAD_EXE ?= /usr/local/bin/openroad
HANDOFF_THREADS ?= 4

# Routed layout, its scan chain files and the work tree that the manifest names. A layout changed
# after routing (build/eco) takes the base layout's chain files, and is written from a copy of the tree.
HANDOFF_FLOW ?= $(CURDIR)/build/flow
HANDOFF_CHAINS ?= $(HANDOFF_FLOW)
HANDOFF_REPO ?= $(CURDIR)

# Layout settings of the outline that the layout was built with
HANDOFF_CONFIG ?= $(CURDIR)/flow/config.mk

HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_WORK ?= $(CURDIR)/build/handoff-work
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift capture mbist
HANDOFF_CHECK = python3 $(CURDIR)/scripts/check_handoff.py --def $(HANDOFF_FLOW)/final.def

# Sign-off's slack of each mode and corner, which the hand-off constraints are compared with: the
# report of the sign-off run at the hand-off's grade, or the slack table of a run record
HANDOFF_SIGNOFF_RECORD ?= $(CURDIR)/build/signoff/vrd/report.json

# The stock flow's make, with the project's settings and the steps at the end of this file.
# Its own folders go under the work folder, so nothing is written beside the routed layout.
HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/tools/handoff.mk \
  HANDOFF_STEP=1 DESIGN_CONFIG=$(HANDOFF_CONFIG) WORK_HOME=$(HANDOFF_WORK)/flow \
  OPENROAD_EXE=$(HANDOFF_EXE) NUM_CORES=$(HANDOFF_THREADS)

# Technology and cell LEFs of the kit, as the stock flow names them
HANDOFF_KIT_LEFS = $(filter %.lef,$(shell $(HANDOFF_MAKE) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS))

HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vrd_$(corner).spef)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(mode).sdc)
HANDOFF_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vrd_$(mode)_$(corner).lib))
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,vrd.odb vrd.def vrd.gds vrd.lef vrd.v) $(HANDOFF_SPEFS) $(HANDOFF_LIBS) \
  $(HANDOFF_SDCS) $(addprefix $(HANDOFF_DIR)/,scan_chains.tsv scan_summary.tsv vrd_openroad.odb) $(HANDOFF_PLAN_FILES)

# Pin order, bump feed points and spare cell groups of the layout, as the flow wrote them
HANDOFF_PLAN_FILES = $(addprefix $(HANDOFF_DIR)/,pin_order.rst power_sources.toml spare_cells.txt)
HANDOFF_SLACK = $(HANDOFF_DIR)/slack_comparison.txt

# Inputs of every view besides its own
HANDOFF_COMMON_INPUTS = $(HANDOFF_CONFIG) $(CURDIR)/flow/config.mk $(CURDIR)/flow/geometry.tcl $(wildcard $(CURDIR)/flow/compact/*.tcl) $(CURDIR)/scripts/check_handoff.py \
  $(CURDIR)/tools/handoff.mk

.PHONY: handoff handoff-check-bad FORCE

# One router session at a time
.NOTPARALLEL: handoff $(HANDOFF_DIR)/MANIFEST

# Keep every input record, so that a later run rebuilds only what changed
.PRECIOUS: $(HANDOFF_WORK)/parasitics_%.sha256 $(HANDOFF_WORK)/sdc_%.sha256 $(HANDOFF_WORK)/timing_%.sha256

handoff: handoff-check-bad $(HANDOFF_DIR)/MANIFEST
	@echo "Hand-off: views in $(HANDOFF_DIR)"
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS) $(HANDOFF_SLACK)) MANIFEST
	@cat $(HANDOFF_SLACK)

# The views start from the routed layout, which make layout writes. They never run the layout
# themselves.
$(addprefix $(HANDOFF_FLOW)/,final.odb final.def final.gds) $(addprefix $(HANDOFF_CHAINS)/,scan_chains.tsv scan_summary.tsv):
	@echo "Hand-off: $@ is missing, run make layout first"
	@exit 1

# Record the content of the inputs, the tool's version (laypnr's unless named) and the thread count,
# and touch the record only when it changes
define handoff-record
@mkdir -p $(HANDOFF_WORK)
@sha256sum $(1) > $@.new
@$(or $(2),$(HANDOFF_EXE)) -version >> $@.new
@echo "threads $(HANDOFF_THREADS) grade $(VRD_GRADE)" >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(HANDOFF_WORK)/gds.sha256: $(HANDOFF_FLOW)/final.gds $(HANDOFF_FLOW)/final.def FORCE
	$(call handoff-record,$(HANDOFF_FLOW)/final.gds $(HANDOFF_COMMON_INPUTS))

$(HANDOFF_WORK)/database.sha256: $(HANDOFF_FLOW)/final.odb $(HANDOFF_FLOW)/final.def FORCE
	$(call handoff-record,$(HANDOFF_FLOW)/final.odb $(HANDOFF_FLOW)/final.def $(HANDOFF_COMMON_INPUTS))

$(HANDOFF_WORK)/scan.sha256: $(HANDOFF_FLOW)/final.def $(addprefix $(HANDOFF_CHAINS)/,scan_chains.tsv scan_summary.tsv) FORCE
	$(call handoff-record,$(HANDOFF_FLOW)/final.def $(addprefix $(HANDOFF_CHAINS)/,scan_chains.tsv scan_summary.tsv) \
	  $(HANDOFF_COMMON_INPUTS))

$(HANDOFF_WORK)/abstract.sha256: $(HANDOFF_FLOW)/final.odb $(HANDOFF_FLOW)/final.def FORCE
	$(call handoff-record,$(HANDOFF_FLOW)/final.odb $(HANDOFF_FLOW)/final.def \
	  $(CURDIR)/flow/handoff_abstract.tcl $(HANDOFF_COMMON_INPUTS))

$(HANDOFF_WORK)/parasitics_%.sha256: $(HANDOFF_FLOW)/final.odb $(HANDOFF_FLOW)/final.def FORCE
	$(call handoff-record,$(HANDOFF_FLOW)/final.odb $(HANDOFF_FLOW)/final.def \
	  $(CURDIR)/flow/handoff_parasitics.tcl $(HANDOFF_COMMON_INPUTS))

$(HANDOFF_WORK)/sdc_%.sha256: $(HANDOFF_FLOW)/final.odb $(HANDOFF_SPEFS) FORCE
	$(call handoff-record,$(HANDOFF_FLOW)/final.odb $(HANDOFF_SPEFS) $(CURDIR)/flow/handoff_sdc.tcl \
	  $(CURDIR)/constraints/$*.sdc $(CURDIR)/constraints/common.tcl $(CURDIR)/constraints/grades.tcl /opt/signoff/sdc.tcl \
	  $(HANDOFF_COMMON_INPUTS))

# Each timing model follows its mode's hand-off constraints and its corner's parasitics
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval \
  $(HANDOFF_WORK)/timing_$(mode)_$(corner).sha256: $(HANDOFF_DIR)/$(mode).sdc $(HANDOFF_DIR)/vrd_$(corner).spef)))

$(HANDOFF_WORK)/timing_%.sha256: $(HANDOFF_FLOW)/final.odb FORCE
	$(call handoff-record,$(HANDOFF_FLOW)/final.odb $(filter %.sdc %.spef,$^) \
	  $(CURDIR)/flow/handoff_timing.tcl $(HANDOFF_COMMON_INPUTS))

$(HANDOFF_WORK)/slack.sha256: $(HANDOFF_DIR)/vrd.v $(HANDOFF_SPEFS) $(HANDOFF_SDCS) FORCE
	$(call handoff-record,$(HANDOFF_DIR)/vrd.v $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(CURDIR)/flow/handoff_slack.tcl \
	  $(HANDOFF_SIGNOFF_RECORD) $(HANDOFF_COMMON_INPUTS))

# The OpenROAD database's slack is compared in func mode at SS, with the Liberty files of that slack session
HANDOFF_DATABASE_LIBS = $(filter %.lib %.lib.gz,$(shell $(HANDOFF_MAKE) print-WC_NLDM_LIB_FILES print-ADDITIONAL_LIBS))

HANDOFF_DATABASE_INPUTS = $(addprefix $(HANDOFF_DIR)/,vrd.def func.sdc vrd_SS.spef)

$(HANDOFF_WORK)/openroad_database.sha256: $(HANDOFF_DATABASE_INPUTS) $(HANDOFF_SLACK) FORCE
	$(call handoff-record,$(HANDOFF_DATABASE_INPUTS) $(HANDOFF_WORK)/slack/func_SS.txt $(HANDOFF_KIT_LEFS) \
	  $(HANDOFF_DATABASE_LIBS) $(CURDIR)/flow/handoff_database.tcl $(HANDOFF_COMMON_INPUTS),$(HANDOFF_OPENROAD_EXE))

# Copy the plan files of the layout
$(HANDOFF_DIR)/pin_order.rst $(HANDOFF_DIR)/power_sources.toml: $(HANDOFF_DIR)/%: $(HANDOFF_FLOW)/results/asap7/vrd/base/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/spare_cells.txt: $(HANDOFF_FLOW)/reports/asap7/vrd/base/3_3_spare_cells.rpt
	@mkdir -p $(@D)
	cp $< $@

# Copy the routed GDS as the flow wrote it
$(HANDOFF_DIR)/vrd.gds: $(HANDOFF_WORK)/gds.sha256
	@echo "Hand-off: copying the routed GDS"
	@mkdir -p $(HANDOFF_WORK)/views $(@D)
	cp $(HANDOFF_FLOW)/final.gds $(HANDOFF_WORK)/views/vrd.gds
	$(HANDOFF_CHECK) --gds $(HANDOFF_WORK)/views/vrd.gds --gds-source $(HANDOFF_FLOW)/final.gds
	mv $(HANDOFF_WORK)/views/vrd.gds $@

# Copy the final database and its DEF as the flow wrote them, with the keep-out's placement and
# routing blockages
$(HANDOFF_DIR)/vrd.odb $(HANDOFF_DIR)/vrd.def &: $(HANDOFF_WORK)/database.sha256
	@echo "Hand-off: copying the routed database and its DEF"
	@mkdir -p $(HANDOFF_WORK)/views $(HANDOFF_DIR)
	cp $(HANDOFF_FLOW)/final.odb $(HANDOFF_WORK)/views/vrd.odb
	cp $(HANDOFF_FLOW)/final.def $(HANDOFF_WORK)/views/vrd.def
	$(HANDOFF_CHECK) --database $(HANDOFF_WORK)/views/vrd.odb --database-source $(HANDOFF_FLOW)/final.odb \
	  --routed-def $(HANDOFF_WORK)/views/vrd.def --routed-def-source $(HANDOFF_FLOW)/final.def
	mv $(HANDOFF_WORK)/views/vrd.odb $(HANDOFF_WORK)/views/vrd.def $(HANDOFF_DIR)/

# Copy each scan chain's order and its summary, which the layout flow writes beside the final DEF
$(HANDOFF_DIR)/scan_chains.tsv $(HANDOFF_DIR)/scan_summary.tsv &: $(HANDOFF_WORK)/scan.sha256
	@echo "Hand-off: copying the scan chains"
	@mkdir -p $(HANDOFF_WORK)/views $(HANDOFF_DIR)
	cp $(HANDOFF_CHAINS)/scan_chains.tsv $(HANDOFF_CHAINS)/scan_summary.tsv $(HANDOFF_WORK)/views/
	$(HANDOFF_CHECK) --scan-chains $(HANDOFF_WORK)/views/scan_chains.tsv \
	  --scan-summary $(HANDOFF_WORK)/views/scan_summary.tsv
	mv $(HANDOFF_WORK)/views/scan_chains.tsv $(HANDOFF_WORK)/views/scan_summary.tsv $(HANDOFF_DIR)/

# Write the abstract and the netlist from the final database in one session, then check both
$(HANDOFF_DIR)/vrd.lef $(HANDOFF_DIR)/vrd.v &: $(HANDOFF_WORK)/abstract.sha256
	@echo "Hand-off: abstract and netlist from final.odb, $(HANDOFF_THREADS) threads"
	@mkdir -p $(HANDOFF_WORK)/views $(HANDOFF_DIR)
	@rm -f $(HANDOFF_WORK)/views/vrd.lef $(HANDOFF_WORK)/views/vrd.v
	$(HANDOFF_MAKE) STEP_SCRIPT=$(CURDIR)/flow/handoff_abstract.tcl HANDOFF_ODB=$(HANDOFF_FLOW)/final.odb \
	  HANDOFF_LEF=$(HANDOFF_WORK)/views/vrd.lef HANDOFF_NETLIST=$(HANDOFF_WORK)/views/vrd.v do-handoff-abstract
	$(HANDOFF_CHECK) --lef $(HANDOFF_WORK)/views/vrd.lef --kit-lefs "$(HANDOFF_KIT_LEFS)" \
	  --netlist $(HANDOFF_WORK)/views/vrd.v
	mv $(HANDOFF_WORK)/views/vrd.lef $(HANDOFF_WORK)/views/vrd.v $(HANDOFF_DIR)/

# Extract one corner's parasitics in a session that loads that corner alone, then check them
$(HANDOFF_DIR)/vrd_%.spef: $(HANDOFF_WORK)/parasitics_%.sha256
	@echo "Hand-off: $* parasitics from final.odb, $(HANDOFF_THREADS) threads"
	@mkdir -p $(HANDOFF_WORK)/views $(HANDOFF_DIR)
	@rm -f $(HANDOFF_WORK)/views/vrd_$*.spef
	$(HANDOFF_MAKE) STEP_SCRIPT=$(CURDIR)/flow/handoff_parasitics.tcl HANDOFF_CORNER=$* \
	  HANDOFF_ODB=$(HANDOFF_FLOW)/final.odb HANDOFF_SPEF=$(HANDOFF_WORK)/views/vrd_$*.spef do-handoff-parasitics
	$(HANDOFF_CHECK) --spef $(HANDOFF_WORK)/views/vrd_$*.spef
	mv $(HANDOFF_WORK)/views/vrd_$*.spef $(HANDOFF_DIR)/

# Write one mode's constraints with every value resolved, then check that they read nothing from
# outside the hand-off folder
$(HANDOFF_DIR)/%.sdc: $(HANDOFF_WORK)/sdc_%.sha256
	@echo "Hand-off: $* constraints on final.odb, $(HANDOFF_THREADS) threads"
	@mkdir -p $(HANDOFF_WORK)/views $(HANDOFF_DIR)
	@rm -f $(HANDOFF_WORK)/views/$*.sdc
	$(HANDOFF_MAKE) STEP_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl HANDOFF_MODE=$* HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  HANDOFF_ODB=$(HANDOFF_FLOW)/final.odb HANDOFF_SPEF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_MODE_SDC=$(CURDIR)/constraints/$*.sdc HANDOFF_SDC=$(HANDOFF_WORK)/views/$*.sdc do-handoff-sdc
	$(HANDOFF_CHECK) --sdc $(HANDOFF_WORK)/views/$*.sdc
	mv $(HANDOFF_WORK)/views/$*.sdc $(HANDOFF_DIR)/

# Write one mode's timing model at one corner in a session that loads that corner alone, then check
# it. The constraints are a copy of the mode's hand-off SDC without set_driving_cell, because the
# timing model would count the clock port's driver into every arc.
$(HANDOFF_DIR)/vrd_%.lib: $(HANDOFF_WORK)/timing_%.sha256
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	echo "Hand-off: $$mode timing model at $$corner from final.odb, $(HANDOFF_THREADS) threads"
	@mkdir -p $(HANDOFF_WORK)/views $(HANDOFF_WORK)/undriven $(HANDOFF_DIR)
	@rm -f $(HANDOFF_WORK)/views/vrd_$*.lib
	sed '/^set_driving_cell /d' $(HANDOFF_DIR)/$(word 1,$(subst _, ,$*)).sdc > $(HANDOFF_WORK)/undriven/$*.sdc
	@if ! grep -q '^set_driving_cell ' $(HANDOFF_DIR)/$(word 1,$(subst _, ,$*)).sdc \
	    || grep -q 'set_driving_cell' $(HANDOFF_WORK)/undriven/$*.sdc; then \
	  echo "Hand-off: set_driving_cell is not whole lines of $(word 1,$(subst _, ,$*)).sdc, so no copy without it"; \
	  exit 1; \
	fi
	$(HANDOFF_MAKE) STEP_SCRIPT=$(CURDIR)/flow/handoff_timing.tcl HANDOFF_MODE=$(word 1,$(subst _, ,$*)) \
	  HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) HANDOFF_ODB=$(HANDOFF_FLOW)/final.odb \
	  HANDOFF_SDC=$(HANDOFF_WORK)/undriven/$*.sdc HANDOFF_SPEF=$(HANDOFF_DIR)/vrd_$(word 2,$(subst _, ,$*)).spef \
	  HANDOFF_LIB=$(HANDOFF_WORK)/views/vrd_$*.lib do-handoff-timing
	$(HANDOFF_CHECK) --lib $(word 2,$(subst _, ,$*))=$(HANDOFF_WORK)/views/vrd_$*.lib \
	  --lib-sdc $(HANDOFF_DIR)/$(word 1,$(subst _, ,$*)).sdc
	mv $(HANDOFF_WORK)/views/vrd_$*.lib $(HANDOFF_DIR)/

# Read the hand-off DEF into openroad with the kit's LEFs and write its database. The check reads the
# database in a fresh session, compares it with the DEF, and compares its func slack at SS with the sta
# session's on the netlist.
$(HANDOFF_DIR)/vrd_openroad.odb: $(HANDOFF_WORK)/openroad_database.sha256
	@echo "Hand-off: OpenROAD database from vrd.def, $(HANDOFF_THREADS) threads"
	@mkdir -p $(HANDOFF_WORK)/views $(HANDOFF_DIR)
	@rm -f $(HANDOFF_WORK)/views/vrd_openroad.odb
	set -o pipefail; HANDOFF_KIT_LEFS="$(HANDOFF_KIT_LEFS)" HANDOFF_DEF=$(HANDOFF_DIR)/vrd.def \
	  HANDOFF_DATABASE=$(HANDOFF_WORK)/views/vrd_openroad.odb $(HANDOFF_OPENROAD_EXE) -no_init -no_splash \
	  -threads $(HANDOFF_THREADS) -exit $(CURDIR)/flow/handoff_database.tcl 2>&1 \
	  | tee $(HANDOFF_WORK)/openroad_database.log
	@if grep -E '^\[(WARNING|ERROR)' $(HANDOFF_WORK)/openroad_database.log; then \
	  echo "Hand-off: vrd.def does not read cleanly into openroad"; exit 1; \
	fi
	$(HANDOFF_CHECK) --openroad-database $(HANDOFF_WORK)/views/vrd_openroad.odb --kit-lefs "$(HANDOFF_KIT_LEFS)" \
	  --openroad-liberty "$(HANDOFF_DATABASE_LIBS)" --openroad-sdc $(HANDOFF_DIR)/func.sdc \
	  --openroad-spef $(HANDOFF_DIR)/vrd_SS.spef --openroad-slack $(HANDOFF_WORK)/slack/func_SS.txt \
	  --openroad-threads $(HANDOFF_THREADS)
	mv $(HANDOFF_WORK)/views/vrd_openroad.odb $@

# Read each mode's hand-off SDC with the hand-off netlist and parasitics in a fresh sta session for
# each corner, one thread each, and compare the worst slack with sign-off's
HANDOFF_SESSIONS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

$(HANDOFF_SLACK): $(HANDOFF_WORK)/slack.sha256
	@echo "Hand-off: slack of the hand-off SDCs in sta, $(words $(HANDOFF_SESSIONS)) sessions, $(HANDOFF_THREADS) at a time"
	@rm -rf $(HANDOFF_WORK)/slack
	@mkdir -p $(HANDOFF_WORK)/slack
	printf '%s\n' $(HANDOFF_SESSIONS) | xargs -P $(HANDOFF_THREADS) -I {} $(HANDOFF_MAKE) HANDOFF_SESSION={} \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RESULT=$(HANDOFF_WORK)/slack/{}.txt do-handoff-slack \
	  || echo "Hand-off: a slack session failed"
	$(HANDOFF_CHECK) $(foreach session,$(HANDOFF_SESSIONS),--slack $(HANDOFF_WORK)/slack/$(session).txt) \
	  --signoff-record $(HANDOFF_SIGNOFF_RECORD) --slack-report $(HANDOFF_WORK)/slack_comparison.txt
	mv $(HANDOFF_WORK)/slack_comparison.txt $@

# List every view with its SHA-256, the commit and whether the work tree was clean
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_VIEWS) $(HANDOFF_SLACK)
	@echo "Hand-off: writing the manifest"
	@commit=$$(git -C $(HANDOFF_REPO) rev-parse HEAD) || exit 1; \
	changes=$$(git -C $(HANDOFF_REPO) --no-optional-locks status --porcelain) || exit 1; \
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
	  echo; \
	  echo "slack of the hand-off SDCs against $(notdir $(HANDOFF_SIGNOFF_RECORD))"; \
	  (cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_SLACK))); \
	} > $@.new
	@mv $@.new $@
	@sed -n '3,4p' $@

# The checks must fail on views with known faults, each for its own reason
HANDOFF_BAD = $(CURDIR)/tests/cases/handoff_bad
HANDOFF_BAD_CASES = \
  "--lef $(HANDOFF_BAD)/pin_missing.lef|port tdo has no PIN" \
  "--lef $(HANDOFF_BAD)/keepout_open.lef|keep-out not blocked on M7" \
  "--lef $(HANDOFF_BAD)/supply_missing.lef|no POWER pin VDD on M9 in a layout session" \
  "--lib TT=$(HANDOFF_BAD)/pin_missing.lib|port s_axil_awaddr[1] has no pin" \
  "--lib TT=$(HANDOFF_BAD)/held_port.lib --lib-sdc $(HANDOFF_BAD)/held_port.sdc|port tdi is held at 0 by case analysis" \
  "--spef $(HANDOFF_BAD)/net_missing.spef|wired net u_tap.tdo_next has no D_NET" \
  "--netlist $(HANDOFF_BAD)/filler.v|instances of physical-only FILLERxp5_ASAP7_75t_R" \
  "--gds $(HANDOFF_BAD)/not_gds.gds|no GDSII HEADER record" \
  "--gds $(HANDOFF_BAD)/header_only.gds --gds-source $(HANDOFF_BAD)/not_gds.gds|no ENDLIB record" \
  "--routed-def $(HANDOFF_BAD)/keepout_unplaced.def|no placement blockage in the keep-out" \
  "--scan-chains $(HANDOFF_BAD)/scan_chains_short.tsv --scan-summary $(HANDOFF_BAD)/scan_summary.tsv|chain 0 lists 1 cells" \
  "--sdc $(HANDOFF_BAD)/sources_outside.sdc|sources /opt/signoff/sdc.tcl, outside the hand-off folder" \
  "--slack $(HANDOFF_BAD)/slack_missing.txt --signoff-record $(CURDIR)/runs/r14_spare_cells.rst|no hand-off slack for capture at FF" \
  "--slack $(HANDOFF_BAD)/slack_missing.txt --signoff-record $(HANDOFF_BAD)/report_no_slack.json|no setup_slack_MODE_CORNER_ns figures" \
  "--openroad-database $(HANDOFF_BAD_DATABASES)/macro_added.odb|macro u_extra.u_macro is not in the DEF" \
  "--openroad-database $(HANDOFF_BAD_DATABASES)/wire_destroyed.odb|net u_tap.tdo_next is routed in the DEF but has no"

# Bad OpenROAD databases of the small layout, written by an openroad session for each run
HANDOFF_BAD_DATABASES = $(HANDOFF_WORK)/bad_databases

handoff-check-bad:
	@echo "Hand-off: checking the bad cases in tests/cases/handoff_bad"
	@rm -rf $(HANDOFF_BAD_DATABASES)
	@mkdir -p $(HANDOFF_BAD_DATABASES)
	@HANDOFF_KIT_LEFS="$(HANDOFF_KIT_LEFS)" HANDOFF_BAD_DEF=$(HANDOFF_BAD)/vrd.def \
	  HANDOFF_BAD_DATABASES=$(HANDOFF_BAD_DATABASES) $(HANDOFF_OPENROAD_EXE) -no_init -no_splash -threads 1 \
	  -exit $(HANDOFF_BAD)/bad_databases.tcl \
	  > $(HANDOFF_BAD_DATABASES)/session.log 2>&1 || { cat $(HANDOFF_BAD_DATABASES)/session.log; exit 1; }
	@grep "^Bad databases:" $(HANDOFF_BAD_DATABASES)/session.log
	@kit_lefs="$(HANDOFF_KIT_LEFS)"; \
	for case in $(HANDOFF_BAD_CASES); do \
	  options=$${case%%|*}; expected=$${case#*|}; \
	  if python3 $(CURDIR)/scripts/check_handoff.py --def $(HANDOFF_BAD)/vrd.def --kit-lefs "$$kit_lefs" $$options \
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

.PHONY: do-handoff-abstract do-handoff-parasitics do-handoff-sdc do-handoff-timing do-handoff-slack

do-handoff-abstract:
	mkdir -p $(LOG_DIR)
	set -o pipefail; $(OPENROAD_CMD) $(STEP_SCRIPT) 2>&1 | tee $(LOG_DIR)/handoff_abstract.log

# One corner a session: the cells' views of that corner, and the macros' typical views
HANDOFF_LIBS_SS = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
HANDOFF_LIBS_TT = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
HANDOFF_LIBS_FF = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

do-handoff-parasitics:
	mkdir -p $(LOG_DIR)
	set -o pipefail; HANDOFF_LIBS="$(HANDOFF_LIBS_$(HANDOFF_CORNER))" $(OPENROAD_CMD) $(STEP_SCRIPT) 2>&1 \
	  | tee $(LOG_DIR)/handoff_parasitics_$(HANDOFF_CORNER).log

do-handoff-sdc:
	mkdir -p $(LOG_DIR)
	set -o pipefail; HANDOFF_LIBS_SS="$(HANDOFF_LIBS_SS)" HANDOFF_LIBS_TT="$(HANDOFF_LIBS_TT)" \
	  HANDOFF_LIBS_FF="$(HANDOFF_LIBS_FF)" $(OPENROAD_CMD) $(STEP_SCRIPT) 2>&1 \
	  | tee $(LOG_DIR)/handoff_sdc_$(HANDOFF_MODE).log

do-handoff-timing:
	mkdir -p $(LOG_DIR)
	set -o pipefail; HANDOFF_LIBS="$(HANDOFF_LIBS_$(HANDOFF_CORNER))" $(OPENROAD_CMD) $(STEP_SCRIPT) 2>&1 \
	  | tee $(LOG_DIR)/handoff_timing_$(HANDOFF_MODE)_$(HANDOFF_CORNER).log

# One sta session for one mode at one corner, on the hand-off views alone
HANDOFF_SESSION_MODE = $(word 1,$(subst _, ,$(HANDOFF_SESSION)))
HANDOFF_SESSION_CORNER = $(word 2,$(subst _, ,$(HANDOFF_SESSION)))

HANDOFF_SESSION_LOG = $(LOG_DIR)/handoff_slack_$(HANDOFF_SESSION).log

do-handoff-slack:
	@mkdir -p $(LOG_DIR)
	@HANDOFF_MODE=$(HANDOFF_SESSION_MODE) HANDOFF_CORNER=$(HANDOFF_SESSION_CORNER) HANDOFF_RESULT=$(HANDOFF_RESULT) \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_$(HANDOFF_SESSION_CORNER))" HANDOFF_NETLIST=$(HANDOFF_DIR)/vrd.v \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/vrd_$(HANDOFF_SESSION_CORNER).spef HANDOFF_SDC=$(HANDOFF_DIR)/$(HANDOFF_SESSION_MODE).sdc \
	  sta -threads 1 -no_splash -exit $(CURDIR)/flow/handoff_slack.tcl > $(HANDOFF_SESSION_LOG) 2>&1 \
	  || { tail -20 $(HANDOFF_SESSION_LOG); exit 1; }
	@grep "^Hand-off slack" $(HANDOFF_SESSION_LOG)

endif
