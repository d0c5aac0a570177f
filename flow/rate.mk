# Release 1.1: the fixed base and its ECO revision
#
#   make rate-layout        the fixed base in $(RATE_FLOW_BUILD): release 1.1's logic
#                           put onto a copy of the base's routed layout by a
#                           functional ECO (changed cones only, the added registers
#                           as scan flops), routed, timed, filled and streamed
#   make rate-eco-revision  release 1.0's pin ECO stages, unchanged, on the fixed
#                           base, into $(RATE_ECO_BUILD)
#
# The base's files are read, never written. Every stage is stamped by the content
# of its inputs, as the flow's stages are.

RATE_FLOW_BUILD ?= $(RATE_DIR)/flow
RATE_ECO_BUILD ?= $(RATE_DIR)/eco
RATE_START := $(FLOW_BUILD)/6_final.odb
RATE_SCRIPTS := $(FLOW_SCRIPTS) $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/feco.tcl $(FLOW_LIB)/hold.tcl

# The plan reads the kit's slow Liberty of every cell family the netlists use,
# and the SRAMs' views
RATE_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RATE_PLAN_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
  $(RATE_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_$(if $(filter INVBUF,$(group)),220122,211120).lib.gz) \
  $(RATE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(RATE_LIB_DIR)/fakeram_256x128.lib $(RATE_LIB_DIR)/fakeregfile_128x64.lib

# The plan's timing rule. A base net of equal function may stand for a release
# 1.1 net while the 1.1 synthesis's slack, less 60 ps, allows its later arrival;
# later ones are copied (up to 900 cells). Base nets that the plan takes but that
# arrive more than 600 ps after the clock (the base's 1,024-way displacement read
# and its queue count, which release 1.0 never needed early) are late: the key
# points that read them are built by Shannon expansion on the net through which
# the latest of them (within 60 ps of lateness) pass, so that they pass one
# select gate instead of the rest of the cone. Without it, the scan's read
# decision reached the lag and scan registers 50 to 75 ps too late at SS.
RATE_PLAN_FLAGS := --margin 60 --late-copy-budget 900 --shannon-arrival 600 --shannon-window 60

.PHONY: rate-layout rate-eco-revision rate-plan

rate-layout: $(RATE_FLOW_BUILD)/6_final.odb $(RATE_FLOW_BUILD)/6_final.gds $(RATE_FLOW_BUILD)/final.png
rate-plan: $(RATE_FLOW_BUILD)/rate_plan.tcl
rate-eco-revision: $(RATE_ECO_BUILD)/6_final.odb $(RATE_ECO_BUILD)/6_final.gds $(RATE_ECO_BUILD)/final.png

define rate_stamp
	@mkdir -p $(dir $@)
	@{ echo "$(1)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of the fixed base's $(notdir $(basename $@)) changed"; fi
endef

# Run a stage script of the fixed base; a failed stage leaves no database behind
# that make would take for done (it is kept with the suffix .failed)
define rate_run
	@echo "flow: running the fixed base's $(notdir $(basename $@))"
	@bash -c 'set -o pipefail; FLOW_BUILD=$(RATE_FLOW_BUILD) RATE_START=$(RATE_START) \
	  RATE_PLAN=$(RATE_FLOW_BUILD)/rate_plan.tcl RATE_PLAN_LOG=$(RATE_FLOW_BUILD)/rate_plan.log \
	  RATE_BASE_CHAINS=$(FLOW_BUILD)/scan_chains.txt $(2) \
	  $(PNR) -threads $(FLOW_THREADS) -exit $(1) 2>&1 | tee $(basename $@).log' \
	  || { if [ -f $@ ]; then mv -f $@ $@.failed; fi; exit 1; }
endef

# The base's netlist, which the plan maps the 1.1 synthesis onto
$(RATE_FLOW_BUILD)/base_netlist.stamp: $(FLOW_BLOCK)/rate_netlist.tcl $(FLOW_BLOCK)/setup.tcl $(FLOW_LIB)/stage.tcl \
  $(RATE_START) FORCE
	$(call rate_stamp,$(RATE_START) $(FLOW_THREADS))
$(RATE_FLOW_BUILD)/base.v: $(RATE_FLOW_BUILD)/base_netlist.stamp
	$(call rate_run,$(FLOW_BLOCK)/rate_netlist.tcl,RATE_NETLIST=$@)

# Arrivals for the plan's timing rule: the base as routed (extracted, propagated
# clocks) and the 1.1 synthesis (ideal clocks, no wires)
$(RATE_FLOW_BUILD)/arrivals_base.stamp: $(FLOW_BLOCK)/rate_arrivals.tcl $(FLOW_SCRIPTS) $(FLOW_LIB)/feco.tcl \
  $(FLOW_SDC_FILES) $(RATE_START) $(FLOW_BUILD)/6_final.spef FORCE
	$(call rate_stamp,$(RATE_START) $(FLOW_SDC) $(FLOW_THREADS))
$(RATE_FLOW_BUILD)/arrivals_base.txt: $(RATE_FLOW_BUILD)/arrivals_base.stamp
	$(call rate_run,$(FLOW_BLOCK)/rate_arrivals.tcl,RATE_ARRIVALS_OF=layout RATE_START_SPEF=$(FLOW_BUILD)/6_final.spef RATE_ARRIVALS=$@)

$(RATE_FLOW_BUILD)/arrivals_revised.stamp: $(FLOW_BLOCK)/rate_arrivals.tcl $(FLOW_SCRIPTS) $(FLOW_LIB)/feco.tcl \
  $(FLOW_SDC_FILES) $(RATE_SYNTH_NETLIST) FORCE
	$(call rate_stamp,$(RATE_SYNTH_NETLIST) $(FLOW_SDC) $(FLOW_THREADS))
$(RATE_FLOW_BUILD)/arrivals_revised.txt: $(RATE_FLOW_BUILD)/arrivals_revised.stamp
	$(call rate_run,$(FLOW_BLOCK)/rate_arrivals.tcl,RATE_ARRIVALS_OF=revised RATE_REVISED_NETLIST=$(RATE_SYNTH_NETLIST) RATE_ARRIVALS=$@)

# The plan: key points of the 1.1 synthesis against the released one, and the
# changed cones mapped onto the base's netlist
$(RATE_FLOW_BUILD)/rate_plan.stamp: scripts/feco_cones.py $(SYNTH_NETLIST) $(RATE_SYNTH_NETLIST) \
  $(RATE_FLOW_BUILD)/base.v $(FLOW_BUILD)/6_final.def $(RATE_FLOW_BUILD)/arrivals_base.txt \
  $(RATE_FLOW_BUILD)/arrivals_revised.txt FORCE
	$(call rate_stamp,$(RATE_PLAN_FLAGS) $(notdir $(RATE_PLAN_LIBS)))
$(RATE_FLOW_BUILD)/rate_plan.tcl: $(RATE_FLOW_BUILD)/rate_plan.stamp
	@echo "flow: planning the fixed base's change, log in $(RATE_FLOW_BUILD)/rate_plan.log"
	$(FLOW_PYTHON) scripts/feco_cones.py plan $(addprefix --lib ,$(RATE_PLAN_LIBS)) \
	  --released $(SYNTH_NETLIST) --revised $(RATE_SYNTH_NETLIST) \
	  --layout $(RATE_FLOW_BUILD)/base.v --layout-def $(FLOW_BUILD)/6_final.def \
	  --layout-arrivals $(RATE_FLOW_BUILD)/arrivals_base.txt --revised-arrivals $(RATE_FLOW_BUILD)/arrivals_revised.txt \
	  $(RATE_PLAN_FLAGS) --plan $@.new --keypoints $(RATE_FLOW_BUILD)/rate_keypoints.txt \
	  --report $(RATE_FLOW_BUILD)/rate_plan.log > $(RATE_FLOW_BUILD)/rate_plan.out 2>&1 \
	  || { tail -20 $(RATE_FLOW_BUILD)/rate_plan.out; rm -f $@.new; exit 1; }
	@mv $@.new $@

# The change on a copy of the base's routed database
$(RATE_FLOW_BUILD)/1_rate.stamp: $(FLOW_BLOCK)/rate_eco.tcl $(RATE_SCRIPTS) $(FLOW_SDC_FILES) $(RATE_START) \
  $(FLOW_BUILD)/scan_chains.txt $(RATE_FLOW_BUILD)/rate_plan.tcl FORCE
	$(call rate_stamp,$(RATE_START) $(FLOW_SDC) $(FLOW_THREADS))
$(RATE_FLOW_BUILD)/1_rate.odb: $(RATE_FLOW_BUILD)/1_rate.stamp
	$(call rate_run,$(FLOW_BLOCK)/rate_eco.tcl)

# Fill, checks, report and stream
$(RATE_FLOW_BUILD)/6_final.stamp: $(FLOW_BLOCK)/rate_final.tcl $(RATE_SCRIPTS) $(FLOW_SDC_FILES) \
  $(RATE_FLOW_BUILD)/1_rate.odb FORCE
	$(call rate_stamp,$(RATE_START) $(FLOW_SDC) $(FLOW_THREADS))
$(RATE_FLOW_BUILD)/6_final.odb: $(RATE_FLOW_BUILD)/6_final.stamp
	$(call rate_run,$(FLOW_BLOCK)/rate_final.tcl)

# The final stage writes its DEF and SPEF beside its database, the change stage
# the chain list and the list of scan edits
$(RATE_FLOW_BUILD)/6_final.def $(RATE_FLOW_BUILD)/6_final.spef: $(RATE_FLOW_BUILD)/6_final.odb ;
$(RATE_FLOW_BUILD)/scan_chains.txt $(RATE_FLOW_BUILD)/scan_edits.txt: $(RATE_FLOW_BUILD)/1_rate.odb ;

$(RATE_FLOW_BUILD)/6_final.gds: $(RATE_FLOW_BUILD)/6_final.odb $(FLOW_LIB)/gds_pins.py
	$(FLOW_PYTHON) $(FLOW_LIB)/gds_pins.py --top pipit_ssm $(RATE_FLOW_BUILD)/6_final.stream.gds $@

# The fixed base's picture, with the cells that the change added marked
$(RATE_FLOW_BUILD)/final.png: $(RATE_FLOW_BUILD)/6_final.odb $(FLOW_LIB)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RATE_FLOW_BUILD)/6_final.def PICTURE_PNG=$@ PICTURE_WIDTH=600 \
	  PICTURE_HIGHLIGHT=$(RATE_FLOW_BUILD)/6_final.changes.txt \
	  $(PICTURE_TOOL) -no_init -exit $(FLOW_LIB)/picture.tcl > $(RATE_FLOW_BUILD)/final.png.log 2>&1

# The fixed ECO revision: release 1.0's pin stages on the fixed base
$(eval $(call eco_revision_rules,$(RATE_FLOW_BUILD)/6_final.odb,$(RATE_ECO_BUILD)))

$(RATE_ECO_BUILD)/final.png: $(RATE_ECO_BUILD)/6_final.odb $(FLOW_LIB)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RATE_ECO_BUILD)/6_final.def PICTURE_PNG=$@ PICTURE_WIDTH=600 \
	  $(PICTURE_TOOL) -no_init -exit $(FLOW_LIB)/picture.tcl > $(RATE_ECO_BUILD)/final.png.log 2>&1
