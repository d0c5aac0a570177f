# Release 1.1: the fixed base and its ECO revision
#
#   make rate-layout        the fixed base in $(RATE_FLOW_BUILD): release 1.1's logic
#                           put onto a copy of the base's routed layout by a
#                           functional ECO (only the cones whose logic differs are
#                           rebuilt), routed, repaired, filled, streamed, and proved
#                           equal to the release 1.1 synthesis at every key point
#   make rate-eco-revision  release 1.0's pin ECO stages, unchanged, on the fixed
#                           base, into $(RATE_ECO_BUILD)
#
# The base's files are read, never written. Every stage is stamped by the content
# of its inputs, as the flow's stages are.
#
#   0_start      the base's netlist, which the plan reads
#   feco_plan    key points compared, cones planned (scripts/feco_cones.py)
#   1_rate       the plan applied, placed, routed and repaired (rate_eco.tcl)
#   6_final      filled, checked, timed, streamed, reported (rate_final.tcl)
#   equiv.txt    the fixed base's netlist against the release 1.1 synthesis

RATE_FLOW_BUILD ?= $(RATE_DIR)/flow
RATE_ECO_BUILD ?= $(RATE_DIR)/eco
RATE_START := $(FLOW_BUILD)/6_final.odb
RATE_PREFIX := rate_
RATE_SCRIPTS := $(FLOW_SCRIPTS) $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/feco.tcl $(FLOW_LIB)/hold.tcl

# The plan and the key-point check read the slow corner's views of every cell
# family the netlists use, SLVT flops among them (tools/tools.mk)
RATE_LIB_FLAGS = $(addprefix --lib ,$(EQ_LIBS))

.PHONY: rate-layout rate-eco-revision rate-plan

rate-layout: $(RATE_FLOW_BUILD)/6_final.odb $(RATE_FLOW_BUILD)/6_final.gds $(RATE_FLOW_BUILD)/equiv.txt \
  $(RATE_FLOW_BUILD)/final.png
rate-plan: $(RATE_FLOW_BUILD)/feco_plan.tcl
rate-eco-revision: $(RATE_ECO_BUILD)/6_final.odb $(RATE_ECO_BUILD)/6_final.gds $(RATE_ECO_BUILD)/final.png

# A stamp of the inputs' content; the check writes a temporary file of its own,
# since the sign-off lanes run make side by side on the same stamps
define rate_stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { echo "$(RATE_START) $(FLOW_SDC) $(FLOW_THREADS) $(notdir $(EQ_LIBS))"; sha256sum $(filter-out FORCE,$^); } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "flow: inputs of the fixed base's $(notdir $(basename $@)) changed"; fi
endef

# Run a stage script of the fixed base; a failed stage leaves no database behind
# that make would take for done (it is kept with the suffix .failed)
define rate_run
	@echo "flow: running the fixed base's $(notdir $(basename $@))"
	@bash -c 'set -o pipefail; FLOW_BUILD=$(RATE_FLOW_BUILD) RATE_START=$(RATE_START) \
	  RATE_PLAN=$(RATE_FLOW_BUILD)/feco_plan.tcl \
	  $(PNR) -threads $(FLOW_THREADS) -exit $(1) 2>&1 | tee $(basename $@).log' \
	  || { if [ -f $@ ]; then mv -f $@ $@.failed; fi; exit 1; }
endef

# The base's netlist, which the plan maps the 1.1 synthesis onto
$(RATE_FLOW_BUILD)/0_start.stamp: $(FLOW_BLOCK)/rate_start.tcl $(FLOW_SCRIPTS) $(RATE_START) FORCE
	$(rate_stamp)
$(RATE_FLOW_BUILD)/0_start.v: $(RATE_FLOW_BUILD)/0_start.stamp
	$(call rate_run,$(FLOW_BLOCK)/rate_start.tcl)

# The plan: changed key points between the released and the release 1.1
# synthesis, and the release 1.1 cones mapped onto the base
$(RATE_FLOW_BUILD)/feco_plan.stamp: scripts/feco_cones.py $(SYNTH_NETLIST) $(RATE_SYNTH_NETLIST) \
  $(RATE_FLOW_BUILD)/0_start.v $(FLOW_BUILD)/6_final.def FORCE
	$(rate_stamp)
$(RATE_FLOW_BUILD)/feco_plan.tcl: $(RATE_FLOW_BUILD)/feco_plan.stamp
	@echo "flow: planning the fixed base's cones, log in $(RATE_FLOW_BUILD)/feco_plan.log"
	$(FLOW_PYTHON) scripts/feco_cones.py plan $(RATE_LIB_FLAGS) --released $(SYNTH_NETLIST) \
	  --revised $(RATE_SYNTH_NETLIST) --layout $(RATE_FLOW_BUILD)/0_start.v --layout-def $(FLOW_BUILD)/6_final.def \
	  --prefix $(RATE_PREFIX) --keypoints $(RATE_FLOW_BUILD)/feco_keypoints.txt \
	  --report $(RATE_FLOW_BUILD)/feco_plan.log --plan $@.new > $(RATE_FLOW_BUILD)/feco_plan.out 2>&1 \
	  || { tail -20 $(RATE_FLOW_BUILD)/feco_plan.out; rm -f $@.new; exit 1; }
	@mv $@.new $@
$(RATE_FLOW_BUILD)/feco_keypoints.txt: $(RATE_FLOW_BUILD)/feco_plan.tcl ;

# The plan applied on a copy of the base's database
$(RATE_FLOW_BUILD)/1_rate.stamp: $(FLOW_BLOCK)/rate_eco.tcl $(RATE_SCRIPTS) $(FLOW_SDC_FILES) \
  $(RATE_START) $(RATE_FLOW_BUILD)/feco_plan.tcl FORCE
	$(rate_stamp)
$(RATE_FLOW_BUILD)/1_rate.odb: $(RATE_FLOW_BUILD)/1_rate.stamp
	$(call rate_run,$(FLOW_BLOCK)/rate_eco.tcl)

# Fill, checks, report and stream
$(RATE_FLOW_BUILD)/6_final.stamp: $(FLOW_BLOCK)/rate_final.tcl $(RATE_SCRIPTS) $(FLOW_SDC_FILES) \
  $(RATE_FLOW_BUILD)/1_rate.odb $(RATE_FLOW_BUILD)/feco_plan.tcl FORCE
	$(rate_stamp)
$(RATE_FLOW_BUILD)/6_final.odb: $(RATE_FLOW_BUILD)/6_final.stamp
	$(call rate_run,$(FLOW_BLOCK)/rate_final.tcl)

# The final stage writes its DEF, SPEF, netlist and report beside its database
$(RATE_FLOW_BUILD)/6_final.def $(RATE_FLOW_BUILD)/6_final.spef $(RATE_FLOW_BUILD)/6_final.v \
  $(RATE_FLOW_BUILD)/rate_eco.report.txt: $(RATE_FLOW_BUILD)/6_final.odb ;

$(RATE_FLOW_BUILD)/6_final.gds: $(RATE_FLOW_BUILD)/6_final.odb $(FLOW_LIB)/gds_pins.py
	$(FLOW_PYTHON) $(FLOW_LIB)/gds_pins.py --top pipit_ssm $(RATE_FLOW_BUILD)/6_final.stream.gds $@

# The fixed base's netlist proved equal to the release 1.1 synthesis at every key
# point, by the plan's own prover; the scan outputs, which the layout adds, are
# left out. It is the stage's check, not the sign-off's equivalence.
$(RATE_FLOW_BUILD)/equiv.txt: $(RATE_FLOW_BUILD)/6_final.v $(RATE_SYNTH_NETLIST) scripts/feco_cones.py
	$(FLOW_PYTHON) scripts/feco_cones.py compare $(RATE_LIB_FLAGS) --reference $(RATE_SYNTH_NETLIST) --revised $< \
	  --ignore-port 'scan_out*' --expect-equal --report $@.new
	@mv $@.new $@

# The fixed base's picture, with the cells that the change added or resized marked
$(RATE_FLOW_BUILD)/final.png: $(RATE_FLOW_BUILD)/6_final.odb $(FLOW_LIB)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RATE_FLOW_BUILD)/6_final.def PICTURE_PNG=$@ PICTURE_WIDTH=600 \
	  PICTURE_HIGHLIGHT=$(RATE_FLOW_BUILD)/6_final.changes.txt \
	  $(PICTURE_TOOL) -no_init -exit $(FLOW_LIB)/picture.tcl > $(RATE_FLOW_BUILD)/final.png.log 2>&1

# The fixed ECO revision: release 1.0's pin stages on the fixed base
$(eval $(call eco_revision_rules,$(RATE_FLOW_BUILD)/6_final.odb,$(RATE_ECO_BUILD)))

$(RATE_ECO_BUILD)/final.png: $(RATE_ECO_BUILD)/6_final.odb $(FLOW_LIB)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RATE_ECO_BUILD)/6_final.def PICTURE_PNG=$@ PICTURE_WIDTH=600 \
	  $(PICTURE_TOOL) -no_init -exit $(FLOW_LIB)/picture.tcl > $(RATE_ECO_BUILD)/final.png.log 2>&1
