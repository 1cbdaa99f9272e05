# Metal-only change (ECO) on the routed layout of the last release

ECO_DIR := $(BUILD)/eco
ECO_SYNTH_DIR ?= $(BUILD)/synth
ECO_BASE_DEF := $(BUILD)/flow/final.def
ECO_BASE_ODB := $(BUILD)/flow/final.odb
ECO_BASE_MD5 := eco/release_4_1.md5
ECO_EXE := /usr/local/bin/laypnr
ECO_THREADS := 8
ECO_BOTTOM_LAYER := M2
ECO_TOP_LAYER := M3

# Sessions of the router and the equivalence checker
ECO_SESSION = $(ECO_EXE) -exit -no_init -threads $(ECO_THREADS)
ECO_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef

.PHONY: eco eco-base eco-base-bad eco-paths

eco: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/final.v

# Record the content of a stage's inputs, and touch the record only when it changes
define eco-record
@mkdir -p $(ECO_DIR)
@sha256sum $(1) > $@.new
@echo "threads $(ECO_THREADS) $(2)" >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Start only from the DEF whose checksum the base release recorded
eco-base: $(ECO_DIR)/base.ok

$(ECO_DIR)/base.ok: $(ECO_BASE_DEF) $(ECO_BASE_MD5) | eco-base-bad
	@mkdir -p $(ECO_DIR)
	@rm -f $@
	@echo "eco: checking $(ECO_BASE_DEF) against the base release's checksum $$(cut -d' ' -f1 $(ECO_BASE_MD5))"
	@cd $(dir $(ECO_BASE_DEF)) && md5sum --check --strict $(CURDIR)/$(ECO_BASE_MD5)
	@md5sum $(ECO_BASE_DEF) > $@

# The check must refuse a DEF with one cell moved by one site
eco-base-bad: $(ECO_BASE_DEF)
	@mkdir -p $(ECO_DIR)/bad
	@sed -E '/^    - spare_g07_invx2_0 /s/\( 76896 /( 76950 /' $(ECO_BASE_DEF) > $(ECO_DIR)/bad/final.def
	@if cmp -s $(ECO_BASE_DEF) $(ECO_DIR)/bad/final.def; then \
	  echo "eco: the changed base equals the base"; exit 1; fi
	@if (cd $(ECO_DIR)/bad && md5sum --check --strict --status $(CURDIR)/$(ECO_BASE_MD5)); then \
	  echo "eco: the checksum passed a changed base"; exit 1; fi
	@echo "eco: the checksum refused a base with spare_g07_invx2_0 moved by one site, as it must"

# The base must refuse to disconnect a dont_touch spare, which is why the edit clears it
$(ECO_DIR)/dont_touch.ok: $(ECO_DIR)/base.ok flow/eco_dont_touch.tcl
	@rm -f $@
	@ECO_BASE_ODB=$(ECO_BASE_ODB) $(ECO_SESSION) flow/eco_dont_touch.tcl > $(ECO_DIR)/dont_touch.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/dont_touch.log; exit 1; }
	@grep -h "^ECO probe" $(ECO_DIR)/dont_touch.log
	@cp $(ECO_DIR)/dont_touch.log $@

# Edit the netlist on the routed database
$(ECO_DIR)/edit_inputs.sha256: FORCE
	$(call eco-record,$(ECO_DIR)/base.ok $(ECO_BASE_ODB) flow/eco_edit.tcl)

$(ECO_DIR)/edit.def: $(ECO_DIR)/base.ok $(ECO_DIR)/dont_touch.ok $(ECO_DIR)/edit_inputs.sha256
	@echo "eco: editing the netlist, log in $(ECO_DIR)/edit.log"
	@ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_REPORT=$(ECO_DIR)/edit.rpt ECO_EDIT_ODB=$(ECO_DIR)/edit.odb \
	  ECO_EDIT_DEF=$@.new ECO_EDIT_VERILOG=$(ECO_DIR)/edit.v \
	  ECO_USED_SPARES=$(ECO_DIR)/spares_used.txt ECO_USED_NETS=$(ECO_DIR)/nets_used.txt \
	  $(ECO_SESSION) flow/eco_edit.tcl > $(ECO_DIR)/edit.log 2>&1 || { tail -20 $(ECO_DIR)/edit.log; exit 1; }
	@mv $@.new $@

# Prove the edited netlist equal to the changed RTL before routing
ECO_EQUIV = tclsh tools/eqcheck.tcl def $(1) files $(ECO_SYNTH_DIR)/files.f stages $(ECO_SYNTH_DIR)/stages \
  out $(2) threads $(ECO_THREADS) wall 1800

$(ECO_DIR)/equivalence_inputs.sha256: FORCE
	$(call eco-record,$(ECO_DIR)/edit.def $(ECO_SYNTH_DIR)/inputs.sha256 tools/eqcheck.tcl)

$(ECO_DIR)/eqcheck/passed: $(ECO_DIR)/edit.def $(ECO_DIR)/eqcheck_bad/refused $(ECO_DIR)/equivalence_inputs.sha256
	@mkdir -p $(ECO_DIR)/eqcheck
	@rm -f $@
	@echo "eco: eqcheck, the edited netlist against the changed RTL, log in $(ECO_DIR)/eqcheck/run.log"
	@$(call ECO_EQUIV,$(ECO_DIR)/edit.def,$(ECO_DIR)/eqcheck) > $(ECO_DIR)/eqcheck/run.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eqcheck/run.log; exit 1; }
	@grep -h "Verdict" $(ECO_DIR)/eqcheck/run.log
	@cp $(ECO_DIR)/equivalence_inputs.sha256 $@

# The proof must find the base netlist different from the changed RTL
$(ECO_DIR)/equivalence_bad_inputs.sha256: FORCE
	$(call eco-record,$(ECO_DIR)/base.ok $(ECO_SYNTH_DIR)/inputs.sha256 tools/eqcheck.tcl)

$(ECO_DIR)/eqcheck_bad/refused: $(ECO_DIR)/base.ok $(ECO_SYNTH_DIR)/vrd.v $(ECO_DIR)/equivalence_bad_inputs.sha256
	@mkdir -p $(ECO_DIR)/eqcheck_bad
	@rm -f $@
	@echo "eco: eqcheck, the base netlist against the changed RTL, which must differ"
	@$(call ECO_EQUIV,$(ECO_BASE_DEF),$(ECO_DIR)/eqcheck_bad) > $(ECO_DIR)/eqcheck_bad/run.log 2>&1; \
	  status=$$?; grep -h "Verdict" $(ECO_DIR)/eqcheck_bad/run.log; \
	  if [ $$status -ne 1 ] || ! grep -q "Verdict: NOT-EQUIVALENT" $(ECO_DIR)/eqcheck_bad/run.log; then \
	    echo "eco: eqcheck did not find the base netlist different (exit $$status)"; exit 1; fi
	@echo "eco: eqcheck found the base netlist different from the changed RTL, as it must"
	@cp $(ECO_DIR)/equivalence_bad_inputs.sha256 $@

# Route the touched nets alone, splice their wiring into the base DEF, and repair the result
# The routing session holds every untouched net as special wiring, and the router leaves out M2's
# end-of-line rules against special wiring, so the spliced DEF can break them where a new wire or
# patch ends near an untouched net's. The repair session reads the spliced DEF with every net
# regular and works only where a rule fails. Nets that it changes are spliced in as neighbours.
ECO_LAYOUT_TOP_LAYER := M7
ECO_CHANGE_LAYERS := M1 M2 M3 M4

$(ECO_DIR)/route_inputs.sha256: FORCE
	$(call eco-record,$(ECO_DIR)/edit.def flow/eco_route.tcl flow/eco_repair.tcl flow/eco_check_drc.tcl \
	  scripts/eco_route_check.py scripts/eco_splice.py scripts/eco_changed_nets.py scripts/eco_final_drc.py,\
	  layers $(ECO_BOTTOM_LAYER) $(ECO_TOP_LAYER) $(ECO_LAYOUT_TOP_LAYER) $(ECO_CHANGE_LAYERS))

# Check a DEF with the router's rules, every net as regular wiring
ECO_CHECK = ECO_LEF_DIR=$(ECO_LEF_DIR) ECO_CHECK_DEF=$(1) ECO_CHECK_REPORT=$(2).rpt \
  $(ECO_SESSION) flow/eco_check_drc.tcl > $(2).log 2>&1 && python3 scripts/eco_final_drc.py --report $(2).rpt --log $(2).log

$(ECO_DIR)/spliced.def: $(ECO_DIR)/eqcheck/passed $(ECO_DIR)/route_inputs.sha256
	@echo "eco: routing the touched nets on $(ECO_BOTTOM_LAYER) to $(ECO_TOP_LAYER), log in $(ECO_DIR)/route.log"
	@ECO_EDIT_ODB=$(ECO_DIR)/edit.odb ECO_USED_NETS=$(ECO_DIR)/nets_used.txt \
	  ECO_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
	  ECO_DRC_REPORT=$(ECO_DIR)/route_drc.rpt ECO_ROUTED_DEF=$(ECO_DIR)/routed.def \
	  $(ECO_SESSION) flow/eco_route.tcl > $(ECO_DIR)/route.log 2>&1 || { tail -20 $(ECO_DIR)/route.log; exit 1; }
	@grep -h "^ECO routing\|Number of violations\|Total wire length =\|Total number of vias" $(ECO_DIR)/route.log
	@python3 scripts/eco_route_check.py --drc $(ECO_DIR)/route_drc.rpt --routed $(ECO_DIR)/routed.def \
	  --base $(ECO_BASE_DEF) --nets $(ECO_DIR)/nets_used.txt
	@python3 scripts/eco_splice.py --base $(ECO_BASE_DEF) --routed $(ECO_DIR)/routed.def \
	  --nets $(ECO_DIR)/nets_used.txt --out $@.new --report $(ECO_DIR)/splice.rpt
	@mv $@.new $@

$(ECO_DIR)/final.def: $(ECO_DIR)/spliced.def $(ECO_DIR)/spliced_drc/refused
	@echo "eco: repairing the spliced DEF on $(ECO_BOTTOM_LAYER) to $(ECO_LAYOUT_TOP_LAYER), log in $(ECO_DIR)/repair.log"
	@ECO_LEF_DIR=$(ECO_LEF_DIR) ECO_SPLICED_DEF=$< ECO_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) \
	  ECO_LAYOUT_TOP_LAYER=$(ECO_LAYOUT_TOP_LAYER) ECO_REPAIR_REPORT=$(ECO_DIR)/repair_drc.rpt \
	  ECO_REPAIRED_DEF=$(ECO_DIR)/repaired.def \
	  $(ECO_SESSION) flow/eco_repair.tcl > $(ECO_DIR)/repair.log 2>&1 || { tail -20 $(ECO_DIR)/repair.log; exit 1; }
	@grep -h "Number of violations" $(ECO_DIR)/repair.log
	@python3 scripts/eco_changed_nets.py --before $< --after $(ECO_DIR)/repaired.def \
	  --layers $(ECO_CHANGE_LAYERS) --out $(ECO_DIR)/nets_repaired.txt
	@python3 scripts/eco_splice.py --base $< --routed $(ECO_DIR)/repaired.def \
	  --nets $(ECO_DIR)/nets_repaired.txt --out $@.new --report $(ECO_DIR)/repair_splice.rpt
	@echo "eco: checking the repaired DEF with the router's rules, log in $(ECO_DIR)/final_drc.log"
	@$(call ECO_CHECK,$@.new,$(ECO_DIR)/final_drc) || { tail -5 $(ECO_DIR)/final_drc.log; exit 1; }
	@sort -u $(ECO_DIR)/nets_used.txt $(ECO_DIR)/nets_repaired.txt > $(ECO_DIR)/nets_rerouted.txt
	@echo "eco: $$(wc -l < $(ECO_DIR)/nets_rerouted.txt) nets rerouted; neighbours:" \
	  $$(sort $(ECO_DIR)/nets_repaired.txt | comm -23 - <(sort $(ECO_DIR)/nets_used.txt))
	@mv $@.new $@

# The check must refuse the spliced DEF before its repair
$(ECO_DIR)/spliced_drc/refused: $(ECO_DIR)/spliced.def
	@mkdir -p $(ECO_DIR)/spliced_drc
	@rm -f $@
	@if $(call ECO_CHECK,$<,$(ECO_DIR)/spliced_drc/check); then \
	  echo "eco: the rule check found no violation in the spliced DEF, so it was not seen to fail"; exit 1; fi
	@grep -q "violation type" $(ECO_DIR)/spliced_drc/check.rpt \
	  || { echo "eco: the rule check failed the spliced DEF without a violation"; exit 1; }
	@echo "eco: the rule check refused the spliced DEF before its repair, as it must"
	@touch $@

# Merge the cells' layouts into the GDS, as the stock flow does for the base
ECO_GDS_RESULTS = $(ECO_DIR)/flow/results/asap7/vrd/eco

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def
	@rm -rf $(ECO_DIR)/flow
	@mkdir -p $(ECO_GDS_RESULTS) $(ECO_DIR)/flow/logs/asap7/vrd/eco $(ECO_DIR)/flow/objects/asap7/vrd/eco \
	  $(ECO_DIR)/flow/reports/asap7/vrd/eco
	@cp $< $(ECO_GDS_RESULTS)/6_final.def
	@echo "eco: merging the GDS, log in $(ECO_DIR)/gds.log"
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(ECO_DIR)/flow FLOW_VARIANT=eco OPENROAD_EXE=$(ECO_EXE) NUM_CORES=$(ECO_THREADS) \
	  do-gds > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	@cp $(ECO_GDS_RESULTS)/6_final.gds $@

# Write the netlist of the changed layout
$(ECO_DIR)/final.v: $(ECO_DIR)/final.def
	@ECO_LEF_DIR=$(ECO_LEF_DIR) ECO_FINAL_DEF=$< ECO_FINAL_VERILOG=$@.new ECO_FINAL_ODB=$(ECO_DIR)/final.odb \
	  $(ECO_SESSION) flow/eco_netlist.tcl > $(ECO_DIR)/netlist.log 2>&1 || { tail -20 $(ECO_DIR)/netlist.log; exit 1; }
	@mv $@.new $@

# Worst setup and hold slack of the changed registers and through each touched net, in func at SS
# and FF on sign-off's parasitics of the changed layout
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff-eco
ECO_PATH_ENDPOINTS = u_regs.irq_status[0]$$_DFF_P_/D u_regs.irq_status[1]$$_DFF_P_/D \
  u_regs.s_axil_rdata[0]$$_DFFE_PP_/D u_regs.s_axil_rdata[1]$$_DFFE_PP_/D \
  u_tap.dr_shift[28]$$_DFFE_PP_/D u_tap.dr_shift[29]$$_DFFE_PP_/D
ECO_KIT_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_PATH_LIBS_SS = $(wildcard $(ECO_KIT_LIBS)/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*) \
  $(ECO_KIT_LIBS)/fakeram_256x128.lib $(ECO_KIT_LIBS)/fakeregfile_128x64.lib
ECO_PATH_LIBS_FF = $(wildcard $(ECO_KIT_LIBS)/asap7sc7p5t_*_[LRS]*VT_FF_nldm_2*) \
  $(ECO_KIT_LIBS)/fakeram_256x128.lib $(ECO_KIT_LIBS)/fakeregfile_128x64.lib

eco-paths: $(ECO_DIR)/final.v
	@rm -f $(ECO_DIR)/paths.txt
	@for corner in SS FF; do \
	  if [ ! -f $(ECO_SIGNOFF_OUT)/parasitics/$$corner.spef ]; then \
	    echo "eco: no sign-off parasitics at $(ECO_SIGNOFF_OUT)/parasitics/$$corner.spef"; exit 1; fi; \
	  libs="$(ECO_PATH_LIBS_SS)"; [ $$corner = FF ] && libs="$(ECO_PATH_LIBS_FF)"; \
	  ECO_PATH_CORNER=$$corner ECO_PATH_LIBS="$$libs" ECO_PATH_NETLIST=$(ECO_DIR)/final.v \
	    ECO_PATH_SDC=constraints/func.sdc ECO_PATH_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/$$corner.spef \
	    ECO_PATH_ENDPOINTS='$(ECO_PATH_ENDPOINTS)' ECO_PATH_NETS=$(ECO_DIR)/nets_rerouted.txt \
	    ECO_PATH_REPORT=$(ECO_DIR)/paths.txt \
	    sta -threads 4 -no_splash -exit flow/eco_paths.tcl > $(ECO_DIR)/paths_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/paths_$$corner.log; exit 1; }; \
	done
	@cat $(ECO_DIR)/paths.txt
	@awk '$$4 ~ /^-[0-9]/ { missed = 1 } END { exit missed }' $(ECO_DIR)/paths.txt \
	  || { echo "eco: a changed path misses its timing"; exit 1; }

# The same registers' slack in the base, on its netlist and its own sign-off parasitics
# (signoff run signoff/vrd.toml --only parasitics --out ECO_BASE_SIGNOFF_OUT)
ECO_BASE_SIGNOFF_OUT ?= $(BUILD)/signoff/vrd

eco-paths-base: $(ECO_BASE_DEF)
	@rm -f $(ECO_DIR)/paths_base.txt
	@mkdir -p $(ECO_DIR)
	@for corner in SS FF; do \
	  if [ ! -f $(ECO_BASE_SIGNOFF_OUT)/parasitics/$$corner.spef ]; then \
	    echo "eco: no base parasitics at $(ECO_BASE_SIGNOFF_OUT)/parasitics/$$corner.spef"; exit 1; fi; \
	  libs="$(ECO_PATH_LIBS_SS)"; [ $$corner = FF ] && libs="$(ECO_PATH_LIBS_FF)"; \
	  ECO_PATH_CORNER=$$corner ECO_PATH_LIBS="$$libs" ECO_PATH_NETLIST=$(BUILD)/flow/final.v \
	    ECO_PATH_SDC=constraints/func.sdc ECO_PATH_SPEF=$(ECO_BASE_SIGNOFF_OUT)/parasitics/$$corner.spef \
	    ECO_PATH_ENDPOINTS='$(ECO_PATH_ENDPOINTS)' ECO_PATH_REPORT=$(ECO_DIR)/paths_base.txt \
	    sta -threads 4 -no_splash -exit flow/eco_paths.tcl > $(ECO_DIR)/paths_base_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/paths_base_$$corner.log; exit 1; }; \
	done
	@cat $(ECO_DIR)/paths_base.txt

.PHONY: eco-paths-base
