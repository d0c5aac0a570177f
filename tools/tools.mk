# Tool steps

SYNTHESIS := gatesyn
PNR := laypnr
EQUIVALENCE := eqcheck

ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_LVT_SS_nldm_*)) \
              $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_SLVT_SS_nldm_*)) \
              $(ASAP7_LIBS)/fakeram_256x128.lib $(ASAP7_LIBS)/fakeregfile_128x64.lib

# The layout may also size flops into SLVT, so the check reads those views too
EQ_LIBS := $(SYNTH_LIBS) $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_SEQ_SLVT_SS_nldm_*)

export PNR

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/synth.stamp: tools/tools.mk tools/synth.tcl tools/connect_gate_test_enable.py $(RTL_FILES) $(SDC_FILES) FORCE
	$(call content_stamp,NUM_MOD=$(NUM_MOD))

# Synthesise into a folder: $(call synthesize,FOLDER,RTL_FILES,WHAT)
# The netlist is FOLDER/pipit_ssm.v, with the clock gates' test pins on scan_en.
define synthesize
	@echo "synthesis: $(3), NUM_MOD=$(NUM_MOD), log in $(1)/synth.log"
	@rm -rf $(1)/hints $(1)/stages
	@bash -c 'set -o pipefail; $(SYNTHESIS) tools/synth.tcl $(NUM_MOD) $(1) $(2) 2>&1 | tee $(1)/synth.log \
	  | { grep -E "^(synthesis|Note: \[FLOW-04[0-2]\]|ERROR)" || true; }'
	$(PYTHON) tools/connect_gate_test_enable.py $(1)/pipit_ssm.raw.v $(1)/pipit_ssm.v
	$(PYTHON) scripts/instance_count.py $(1)/pipit_ssm.v | tee $(1)/counts.txt
endef

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES),the released RTL)

# Trial synthesis over the modifier lane counts
TRIAL_NUM_MODS := 3 4 5 6
TRIAL_NETLISTS := $(foreach count,$(TRIAL_NUM_MODS),build/synth_trial/$(count)/pipit_ssm.v)

trial: $(TRIAL_NETLISTS)
	$(PYTHON) scripts/trial_table.py --placed $(PLACED_DEF) --synth $(SYNTH_NETLIST) --stamp $(FLOW_BUILD)/1_floorplan.stamp \
	  --output runs/num_mod_trial.rst $(TRIAL_NETLISTS)

.PRECIOUS: build/synth_trial/%/synth.stamp build/synth_trial/%/pipit_ssm.v

build/synth_trial/%/synth.stamp: tools/synth.tcl tools/connect_gate_test_enable.py $(RTL_FILES) $(SDC_FILES) FORCE
	$(call content_stamp,NUM_MOD=$*)

build/synth_trial/%/pipit_ssm.v: build/synth_trial/%/synth.stamp
	@echo "synthesis: trial at NUM_MOD=$*"
	@rm -rf $(dir $@)hints $(dir $@)stages
	@bash -c 'set -o pipefail; $(SYNTHESIS) tools/synth.tcl $* $(dir $@) $(RTL_FILES) > $(dir $@)synth.log 2>&1'
	$(PYTHON) tools/connect_gate_test_enable.py $(dir $@)pipit_ssm.raw.v $@

# Equivalence of the placed netlist with the RTL
# The checker refuses inputs reached through a link and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below.
EQ_DIR := $(abspath $(or $(realpath build),build))/placed_equiv
EQ_NUM_MOD := $(NUM_MOD)

placed-equiv: $(EQ_DIR)/proved.stamp

$(EQ_DIR)/eqcheck.stamp: $(PLACED_DB) $(SYNTH_NETLIST) $(RTL_FILES) tools/eqcheck.sh tools/write_verilog.tcl tools/remove_output_port.py FORCE
	$(call content_stamp,NUM_MOD=$(EQ_NUM_MOD) $(EQ_LIBS))

$(EQ_DIR)/proved.stamp: $(EQ_DIR)/eqcheck.stamp
	@rm -f $@
	EQUIVALENCE=$(EQUIVALENCE) SYNTHESIS=$(SYNTHESIS) PNR=$(PNR) PYTHON=$(PYTHON) \
	  bash tools/eqcheck.sh $(EQ_DIR) $(PLACED_DB) $(SYNTH_DIR)/hints $(EQ_NUM_MOD) "$(EQ_LIBS)" $(RTL_FILES)
	@cp $< $@
