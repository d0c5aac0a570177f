# Layout flow

FLOW_DIR ?= flow
FLOW_BLOCK ?= $(FLOW_DIR)/pipit_ssm
FLOW_LIB ?= $(FLOW_DIR)/lib
FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= build/synth/pipit_ssm.v
FLOW_SDC ?= constraints/pipit_ssm_flow.sdc
FLOW_THREADS ?= 8
FLOW_PYTHON ?= python3
PICTURE_TOOL ?= openroad
PLATFORM_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef

FLOW_SCRIPTS := $(FLOW_BLOCK)/setup.tcl $(FLOW_LIB)/stage.tcl $(FLOW_LIB)/macros.tcl $(FLOW_LIB)/pins.tcl

# The SDC sources its neighbours, so all of them count as inputs.
FLOW_SDC_FILES := $(sort $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc))

export FLOW_BLOCK FLOW_LIB FLOW_BUILD FLOW_NETLIST FLOW_SDC FLOW_THREADS

.PHONY: floorplan place cts pin-trial route eco final layout eco-revision figures check-floorplan flow-clean FORCE

floorplan: $(FLOW_BUILD)/2_pdn.odb $(FLOW_BUILD)/floorplan.png
place: $(FLOW_BUILD)/4_place.odb $(FLOW_BUILD)/place.png
cts: $(FLOW_BUILD)/5_cts.odb
pin-trial: $(FLOW_BUILD)/5_pin_trial.txt
route: $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/congestion.png
eco: $(FLOW_BUILD)/5_eco.odb
final: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/final.png
layout: route final

# Stamp a stage's inputs by content
# The stamp is rewritten only when the inputs' checksums or the settings change,
# so a stage is redone for a changed input and never for a newer date alone.
# The stamp check writes a temporary file of its own (the shell's process number
# in its name), since the sign-off lanes run make side by side on the same stamps.
define flow_stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { echo "$(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_THREADS)"; sha256sum $(filter-out FORCE,$^); } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run one stage script, with its log beside the database
define flow_run
	@echo "flow: running $(notdir $(basename $@))"
	@bash -c 'set -o pipefail; $(PNR) -threads $(FLOW_THREADS) -exit $(1) 2>&1 | tee $(basename $@).log'
endef

$(FLOW_BUILD)/1_floorplan.stamp: $(FLOW_BLOCK)/floorplan.tcl $(FLOW_SCRIPTS) $(FLOW_SDC_FILES) $(FLOW_NETLIST) FORCE
	$(flow_stamp)
$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/1_floorplan.stamp
	$(call flow_run,$(FLOW_BLOCK)/floorplan.tcl)

$(FLOW_BUILD)/2_pdn.stamp: $(FLOW_BLOCK)/pdn.tcl $(FLOW_SCRIPTS) $(FLOW_BUILD)/1_floorplan.odb FORCE
	$(flow_stamp)
$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/2_pdn.stamp
	$(call flow_run,$(FLOW_BLOCK)/pdn.tcl)

$(FLOW_BUILD)/3_scan.stamp: $(FLOW_BLOCK)/scan.tcl $(FLOW_SCRIPTS) $(FLOW_SDC_FILES) $(FLOW_BUILD)/2_pdn.odb FORCE
	$(flow_stamp)
$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/3_scan.stamp
	$(call flow_run,$(FLOW_BLOCK)/scan.tcl)

$(FLOW_BUILD)/4_place.stamp: $(FLOW_BLOCK)/place.tcl $(FLOW_SCRIPTS) $(FLOW_LIB)/ports.tcl $(FLOW_SDC_FILES) $(FLOW_BUILD)/3_scan.odb FORCE
	$(flow_stamp)
$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/4_place.stamp
	$(call flow_run,$(FLOW_BLOCK)/place.tcl)

$(FLOW_BUILD)/5_cts.stamp: $(FLOW_BLOCK)/clock.tcl $(FLOW_SCRIPTS) $(FLOW_LIB)/clocks.tcl $(FLOW_SDC_FILES) \
  $(FLOW_BUILD)/4_place.odb FORCE
	$(flow_stamp)
$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/5_cts.stamp
	$(call flow_run,$(FLOW_BLOCK)/clock.tcl)

# The ECO revision's pin move tried on the clock tree (design review, DR-29): the
# base is routed only when hdr_ready keeps its margin at the revision's budget
PIN_TRIAL_SDC ?= constraints/eco/pipit_ssm_eco_flow.sdc

$(FLOW_BUILD)/5_pin_trial.stamp: $(FLOW_BLOCK)/pin_trial.tcl $(FLOW_SCRIPTS) $(FLOW_LIB)/eco.tcl $(FLOW_SDC_FILES) \
  $(wildcard constraints/eco/*.sdc) $(FLOW_BUILD)/5_cts.odb FORCE
	$(flow_stamp)
$(FLOW_BUILD)/5_pin_trial.txt: $(FLOW_BUILD)/5_pin_trial.stamp
	@echo "flow: running 5_pin_trial"
	@rm -f $@
	@bash -c 'set -o pipefail; FLOW_SDC=$(PIN_TRIAL_SDC) $(PNR) -threads $(FLOW_THREADS) -exit $(FLOW_BLOCK)/pin_trial.tcl 2>&1 \
	  | tee $(FLOW_BUILD)/5_pin_trial.log' || { rm -f $@; exit 1; }

$(FLOW_BUILD)/5_route.stamp: $(FLOW_BLOCK)/route.tcl $(FLOW_SCRIPTS) $(FLOW_SDC_FILES) $(FLOW_BUILD)/5_cts.odb \
  $(FLOW_BUILD)/5_pin_trial.txt FORCE
	$(flow_stamp)
$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_route.stamp
	$(call flow_run,$(FLOW_BLOCK)/route.tcl)

# Repair routed timing where extraction shows a miss; a layout that meets passes through
$(FLOW_BUILD)/5_eco.stamp: $(FLOW_BLOCK)/eco.tcl $(FLOW_SCRIPTS) $(FLOW_LIB)/hold.tcl $(FLOW_SDC_FILES) $(FLOW_BUILD)/5_route.odb FORCE
	$(flow_stamp)
$(FLOW_BUILD)/5_eco.odb: $(FLOW_BUILD)/5_eco.stamp
	$(call flow_run,$(FLOW_BLOCK)/eco.tcl)

$(FLOW_BUILD)/6_final.stamp: $(FLOW_BLOCK)/final.tcl $(FLOW_SCRIPTS) $(FLOW_SDC_FILES) $(FLOW_BUILD)/5_eco.odb FORCE
	$(flow_stamp)
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.stamp
	$(call flow_run,$(FLOW_BLOCK)/final.tcl)

# Copy the stream's pin shapes to drawn metal, which the rule deck reads
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(FLOW_LIB)/gds_pins.py
	$(FLOW_PYTHON) $(FLOW_LIB)/gds_pins.py --top pipit_ssm $(FLOW_BUILD)/6_final.stream.gds $@

# ECO revision: the header pins on the south edge
# Built on a copy of the base's routed database, with the revision's constraints:
# the base's, with the later header budgets. The base's files are read, never written.
ECO_BUILD ?= build/eco
ECO_SDC ?= constraints/eco/pipit_ssm_eco_flow.sdc
ECO_SDC_FILES := $(FLOW_SDC_FILES) $(sort $(wildcard $(dir $(ECO_SDC))*.sdc))
ECO_SCRIPTS := $(FLOW_SCRIPTS) $(FLOW_LIB)/eco.tcl

eco-revision: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/final.png

# The revision's stages on a start database, into a build folder: the pin ECO
# stages on the base's routed database ($(FLOW_BUILD)) into $(ECO_BUILD)
define eco_stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { echo "$(1) $(ECO_SDC) $(FLOW_THREADS)"; sha256sum $(filter-out FORCE,$^); } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "flow: inputs of the revision's $(notdir $(basename $@)) changed"; fi
endef

define eco_run
	@echo "flow: running the revision's $(notdir $(basename $@))"
	@bash -c 'set -o pipefail; FLOW_BUILD=$(3) FLOW_SDC=$(ECO_SDC) ECO_START=$(2) \
	  $(PNR) -threads $(FLOW_THREADS) -exit $(1) 2>&1 | tee $(basename $@).log'
endef

# $(1): the start database, $(2): the revision's build folder
define eco_revision_rules
$(2)/1_pins.stamp: $(FLOW_BLOCK)/eco_pins.tcl $(ECO_SCRIPTS) $(ECO_SDC_FILES) $(1) FORCE
	$$(call eco_stamp,$(1))
$(2)/1_pins.odb: $(2)/1_pins.stamp
	$$(call eco_run,$(FLOW_BLOCK)/eco_pins.tcl,$(1),$(2))

$(2)/6_final.stamp: $(FLOW_BLOCK)/eco_final.tcl $(ECO_SCRIPTS) $(ECO_SDC_FILES) $(2)/1_pins.odb FORCE
	$$(call eco_stamp,$(1))
$(2)/6_final.odb: $(2)/6_final.stamp
	$$(call eco_run,$(FLOW_BLOCK)/eco_final.tcl,$(1),$(2))

# The final stage writes its DEF beside its database
$(2)/6_final.def: $(2)/6_final.odb ;

$(2)/6_final.gds: $(2)/6_final.odb $(FLOW_LIB)/gds_pins.py
	$(FLOW_PYTHON) $(FLOW_LIB)/gds_pins.py --top pipit_ssm $(2)/6_final.stream.gds $$@
endef

$(eval $(call eco_revision_rules,$(FLOW_BUILD)/6_final.odb,$(ECO_BUILD)))

# Each revision's picture (a recipe of its own: eval would join its lines)
$(ECO_BUILD)/final.png: $(ECO_BUILD)/6_final.odb $(FLOW_LIB)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_BUILD)/6_final.def PICTURE_PNG=$@ PICTURE_WIDTH=600 \
	  $(PICTURE_TOOL) -no_init -exit $(FLOW_LIB)/picture.tcl > $(ECO_BUILD)/final.png.log 2>&1

# The base's final stage writes its DEF beside its database
$(FLOW_BUILD)/6_final.def: $(FLOW_BUILD)/6_final.odb ;

# Draw the global routes' use of the tracks
$(FLOW_BUILD)/congestion.png: $(FLOW_BUILD)/5_route.odb $(FLOW_LIB)/congestion_map.py
	$(FLOW_PYTHON) $(FLOW_LIB)/congestion_map.py --segments $(FLOW_BUILD)/5_route.segments.txt \
	  --def $(FLOW_BUILD)/5_route.def --setup $(FLOW_BLOCK)/setup.tcl --tech-lef $(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef \
	  --macro-lef $(PLATFORM_LEF_DIR)/fakeram_256x128.lef --macro-lef $(PLATFORM_LEF_DIR)/fakeregfile_128x64.lef --output $@

# Draw a stage's DEF
$(FLOW_BUILD)/floorplan.png: $(FLOW_BUILD)/1_floorplan.odb $(FLOW_LIB)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/1_floorplan.def PICTURE_PNG=$@ \
	  $(PICTURE_TOOL) -no_init -exit $(FLOW_LIB)/picture.tcl > $(FLOW_BUILD)/floorplan.png.log 2>&1
$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/4_place.odb $(FLOW_LIB)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/4_place.def PICTURE_PNG=$@ \
	  $(PICTURE_TOOL) -no_init -exit $(FLOW_LIB)/picture.tcl > $(FLOW_BUILD)/place.png.log 2>&1

$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/6_final.odb $(FLOW_LIB)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/6_final.def PICTURE_PNG=$@ PICTURE_WIDTH=600 \
	  $(PICTURE_TOOL) -no_init -exit $(FLOW_LIB)/picture.tcl > $(FLOW_BUILD)/final.png.log 2>&1

# The grade's watched paths (both credit branches, E4 to E5, checksum to output
# stage, hdr_ready) at placement, after the tree and routed
WATCHED_STAGES := 4_place 5_cts 6_final

.PHONY: watched-paths
watched-paths: $(foreach stage,$(WATCHED_STAGES),$(FLOW_BUILD)/$(stage).paths.txt)

$(FLOW_BUILD)/%.paths.txt: $(FLOW_BUILD)/%.odb $(FLOW_BLOCK)/path_groups.tcl $(FLOW_SCRIPTS)
	@bash -c 'set -o pipefail; PATHS_STAGE=$* $(PNR) -threads $(FLOW_THREADS) -exit $(FLOW_BLOCK)/path_groups.tcl 2>&1 \
	  | tee $(FLOW_BUILD)/$*.paths.log | grep "^paths:"'

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(FLOW_BUILD)/4_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/4_place.def --netlist $(FLOW_NETLIST) \
	  --chains $(FLOW_BUILD)/scan_chains.txt --setup $(FLOW_BLOCK)/setup.tcl

flow-clean:
	rm -rf $(FLOW_BUILD)

FORCE:

# The documents' layout pictures, from both revisions' final pictures
# Quantised to 32 colours, which keeps them about a sixth of the size with no loss
# that shows at this width.
# The README's picture is the base's placement: the routed layout's cells
# coloured by unit, macros named, no wires, and the routed worst setup path.
figures: $(FLOW_BUILD)/final.png $(ECO_BUILD)/final.png $(FLOW_BUILD)/congestion.png $(FLOW_BUILD)/6_final.def
	convert $(FLOW_BUILD)/final.png -colors 32 doc/figures/layout.png
	convert $(ECO_BUILD)/final.png -colors 32 doc/figures/layout_eco.png
	cp $(FLOW_BUILD)/congestion.png doc/figures/congestion.png
	$(PLACE_PICTURE_PYTHON) $(PLACE_PICTURE_SCRIPT) --def $(FLOW_BUILD)/6_final.def --path $(FLOW_BUILD)/6_final.timing.txt \
	  $(addprefix --lef ,$(PLACE_PICTURE_LEFS)) --width $(PLACE_PICTURE_WIDTH) --convert $(PLACE_PICTURE_CONVERT) \
	  --title "pipit_ssm F7 placement" --output doc/figures/placement.png

# The placement picture: cells coloured by unit, macros named, the worst path
include $(FLOW_DIR)/place_picture.mk

# Hand-off views of each revision, and their checks
include $(FLOW_DIR)/handoff.mk
