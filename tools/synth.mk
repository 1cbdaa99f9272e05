# Synthesis and equivalence steps

SYNTH_DIR := $(BUILD)/synth
EQCHECK_DIR := $(BUILD)/eqcheck
KIT_DIR := $(FLOW_HOME)/platforms/asap7

SYNTH_KIT_FILES := $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*) \
                   $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                   $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*[LR]_1x_220121a.lef) \
                   $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeregfile_128x64.lef $(KIT_DIR)/setRC.tcl
SYNTH_INPUTS := design.json $(RTL_FILES) tools/synth.tcl constraints/func.sdc constraints/common.tcl constraints/grades.tcl

# Record the content of the inputs and the tool's version, and touch the record only when it changes
$(SYNTH_DIR)/inputs.sha256: FORCE | $(SYNTH_DIR)
	@sha256sum $(SYNTH_INPUTS) $(SYNTH_KIT_FILES) > $@.new
	@gatesyn --version >> $@.new
	@echo "threads $(THREADS) grade $(VRD_GRADE)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/vrd.v: $(SYNTH_DIR)/inputs.sha256
	@echo "synth: gatesyn on $(words $(RTL_FILES)) sources at the $(VRD_GRADE) grade, $(THREADS) threads, log in $(SYNTH_DIR)/synth.log"
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	@rm -rf $(SYNTH_DIR)/stages
	@gatesyn tools/synth.tcl files $(SYNTH_DIR)/files.f out $(SYNTH_DIR) threads $(THREADS) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "^synthesis:\|FLOW-04[0-2]" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/reports/units.txt $(SYNTH_DIR)/reports/vt.txt

$(SYNTH_DIR):
	mkdir -p $@

# Synthesize once at each engine count, from copies of the package, to choose NUM_ENGINES
ENGINE_COUNTS := 2 3 4

synth-engines: $(foreach count,$(ENGINE_COUNTS),$(SYNTH_DIR)/engines_$(count)/vrd.v)
	@for count in $(ENGINE_COUNTS); do \
	  printf 'NUM_ENGINES %s: ' $$count; grep -h "^synthesis:" $(SYNTH_DIR)/engines_$$count/synth.log; \
	done

$(SYNTH_DIR)/engines_%/vrd.v: $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(@D)
	@sed 's/NUM_ENGINES = [0-9]*;/NUM_ENGINES = $*;/' rtl/vrd_pkg.sv > $(@D)/vrd_pkg.sv
	@grep -q "NUM_ENGINES = $*;" $(@D)/vrd_pkg.sv
	@printf '%s\n' $(patsubst rtl/vrd_pkg.sv,$(@D)/vrd_pkg.sv,$(RTL_FILES)) > $(@D)/files.f
	@echo "synth: NUM_ENGINES $*"
	@gatesyn tools/synth.tcl files $(@D)/files.f out $(@D) threads $(THREADS) slvt_cap 100 \
	  > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }

# Prove the flow's last netlist (the placed DEF) equal to the RTL, or the synthesized one before there is a flow
EQUIV_DESIGN ?= $(if $(wildcard tools/pnr.mk),$(PLACED_DEF),$(SYNTH_DIR)/vrd.v)
EQCHECK_DESIGN = $(EQUIV_DESIGN)
EQUIV_PROOF = $(EQCHECK_DIR)/passed
EQCHECK_KIND := $(if $(filter %.def,$(EQCHECK_DESIGN)),def,netlist)

$(EQCHECK_DIR)/inputs.sha256: FORCE $(EQCHECK_DESIGN) $(SYNTH_DIR)/vrd.v | $(EQCHECK_DIR)
	@sha256sum $(EQCHECK_DESIGN) $(RTL_FILES) tools/eqcheck.tcl $(SYNTH_DIR)/inputs.sha256 > $@.new
	@eqcheck --version >> $@.new
	@gatesyn --version >> $@.new
	@echo "threads $(THREADS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(EQCHECK_DIR)/passed: $(EQCHECK_DIR)/inputs.sha256
	@rm -f $@
	@echo "eqcheck: $(EQCHECK_DESIGN) against the RTL, log in $(EQCHECK_DIR)/eqcheck.log"
	@printf '%s\n' $(RTL_FILES) > $(EQCHECK_DIR)/files.f
	@tclsh tools/eqcheck.tcl $(EQCHECK_KIND) $(EQCHECK_DESIGN) files $(EQCHECK_DIR)/files.f \
	  stages $(SYNTH_DIR)/stages out $(EQCHECK_DIR) threads $(THREADS) wall 3600 \
	  > $(EQCHECK_DIR)/run.log 2>&1 || { tail -20 $(EQCHECK_DIR)/run.log; exit 1; }
	@grep -h "Verdict" $(EQCHECK_DIR)/run.log
	@cp $(EQCHECK_DIR)/inputs.sha256 $@

$(EQCHECK_DIR):
	mkdir -p $@

.PHONY: synth-engines

# Prove each module that gained clock gates equal to release 3.0's, with the gates as enables. The
# release's side takes the files of release 4.1's RTL mend, which release 4.0 had left as release
# 3.0's, so that the mend's function changes are on both sides.
GATE_RELEASE := 00599fe
GATE_MEND := c4827ee
GATE_MEND_FILES := rtl/vrd_pkg.sv rtl/vrd_tap.sv rtl/vrd_mbist_ctrl.sv rtl/vrd_out.sv
GATE_DIR := $(BUILD)/gate_equivalence
GATE_BAD := tests/cases/gate_enable_bad

gate-equivalence: gate-equivalence-bad
	@mkdir -p $(GATE_DIR)
	@echo "gate-equivalence: the changed modules against release $(GATE_RELEASE), log in $(GATE_DIR)/run.log"
	@tclsh tools/gate_equivalence.tcl release $(GATE_RELEASE) mend $(GATE_MEND) mend_files "$(GATE_MEND_FILES)" \
	  out $(GATE_DIR)/modules threads $(THREADS) wall 900 2>&1 | tee $(GATE_DIR)/run.log; exit $${PIPESTATUS[0]}

# The proof must find a copy of the RTL with one wrong gate enable not equivalent
gate-equivalence-bad: | $(BUILD)
	@rm -rf $(GATE_DIR)/bad_rtl
	@mkdir -p $(GATE_DIR)/bad_rtl
	@cp rtl/*.sv $(GATE_DIR)/bad_rtl/
	@sed -f $(GATE_BAD)/enable.sed rtl/vrd_traceback.sv > $(GATE_DIR)/bad_rtl/vrd_traceback.sv
	@if cmp -s rtl/vrd_traceback.sv $(GATE_DIR)/bad_rtl/vrd_traceback.sv; then \
	  echo "gate-equivalence-bad: $(GATE_BAD)/enable.sed changed nothing in rtl/vrd_traceback.sv"; exit 1; fi
	@echo "gate-equivalence-bad: vrd_traceback with a wrong enable on u_dec_data_gate, log in $(GATE_DIR)/bad.log"
	@status=0; tclsh tools/gate_equivalence.tcl release $(GATE_RELEASE) mend $(GATE_MEND) mend_files "$(GATE_MEND_FILES)" \
	  out $(GATE_DIR)/bad rtl $(GATE_DIR)/bad_rtl \
	  modules vrd_traceback threads $(THREADS) wall 900 > $(GATE_DIR)/bad.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qxF -- "$$(cat $(GATE_BAD)/expected.txt)" $(GATE_DIR)/bad.log; then \
	  cat $(GATE_DIR)/bad.log; echo "gate-equivalence-bad: the proof did not fail as expected (exit $$status)"; exit 1; fi
	@echo "gate-equivalence-bad: the proof failed on the wrong enable, as it must: $$(cat $(GATE_BAD)/expected.txt)"

.PHONY: gate-equivalence gate-equivalence-bad
