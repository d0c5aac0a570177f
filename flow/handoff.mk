# Hand-off views of a revision, and their checks
#
#   make handoff [HANDOFF_REVISION=base|eco]
#     writes build/handoff/REVISION: the routed database, DEF and GDS, the netlist,
#     the abstract (LEF), the SDC of each mode at each speed grade (850 and 950
#     MHz), timing models of each mode at SS, TT and FF, SPEF at each corner, the
#     pin order and a manifest.
#   make check-views [HANDOFF_REVISION=base|eco]
#     checks the abstract, netlist and pin order against each other, and the timing
#     models under a wrapper top against the block's own timing at SS and FF.
#   make handoff-all, check-views-all: both revisions (F7 and E7).
#
# The timing models are written and checked with the 950 MHz grade's constraints:
# a model's arcs do not depend on the period, and the grade's is the tighter. A
# database built elsewhere is only read: give its path as HANDOFF_DB (its .def
# and .gds lie beside it), not as FLOW_BUILD, whose stage rules write their stamps.

HANDOFF_REVISION ?= base
HANDOFF_THREADS ?= 3
HANDOFF_PYTHON ?= python3
HANDOFF_BLOCK ?= $(or $(FLOW_BLOCK),flow/pipit_ssm)
HANDOFF_DIR ?= build/handoff/$(HANDOFF_REVISION)
HANDOFF_CHECK_DIR ?= build/view_checks/$(HANDOFF_REVISION)

# Each revision's database and its SDC of each mode at each grade: the base (F7)
# and the ECO revision (E7)
ifeq ($(HANDOFF_REVISION),eco)
HANDOFF_DB ?= build/eco/6_final.odb
HANDOFF_PIN_EDGE := eco
HANDOFF_SDC_FUNC ?= constraints/eco/pipit_ssm_950_eco_func.sdc
HANDOFF_SDC_SHIFT ?= constraints/eco/pipit_ssm_950_eco_shift.sdc
HANDOFF_SDC_FUNC_850 ?= constraints/eco/pipit_ssm_eco_func.sdc
HANDOFF_SDC_SHIFT_850 ?= constraints/eco/pipit_ssm_eco_shift.sdc
else
HANDOFF_DB ?= $(or $(FLOW_BUILD),build/flow)/6_final.odb
HANDOFF_PIN_EDGE := base
HANDOFF_SDC_FUNC ?= constraints/pipit_ssm_950_func.sdc
HANDOFF_SDC_SHIFT ?= constraints/pipit_ssm_950_shift.sdc
HANDOFF_SDC_FUNC_850 ?= constraints/pipit_ssm_func.sdc
HANDOFF_SDC_SHIFT_850 ?= constraints/pipit_ssm_shift.sdc
endif
HANDOFF_LAYOUT = $(basename $(HANDOFF_DB))
HANDOFF_SDC_func = $(HANDOFF_SDC_FUNC)
HANDOFF_SDC_shift = $(HANDOFF_SDC_SHIFT)
HANDOFF_SDC_func_950 = $(HANDOFF_SDC_FUNC)
HANDOFF_SDC_shift_950 = $(HANDOFF_SDC_SHIFT)
HANDOFF_SDC_func_850 = $(HANDOFF_SDC_FUNC_850)
HANDOFF_SDC_shift_850 = $(HANDOFF_SDC_SHIFT_850)
HANDOFF_GRADES := 950 850

HANDOFF_CORNERS := ss tt ff
HANDOFF_CHECK_CORNERS := ss ff
HANDOFF_MODES := func shift
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_SCRIPTS = $(HANDOFF_BLOCK)/views.tcl $(HANDOFF_BLOCK)/setup.tcl
# An SDC sources others, its neighbours and the base's, so all of them count as inputs.
HANDOFF_SDC_FILES = $(sort $(HANDOFF_SDC_FUNC) $(HANDOFF_SDC_SHIFT) $(HANDOFF_SDC_FUNC_850) $(HANDOFF_SDC_SHIFT_850) \
  $(wildcard constraints/*.sdc constraints/*/*.sdc))

HANDOFF_COPIES = $(addprefix $(HANDOFF_DIR)/pipit_ssm.,odb def gds)
HANDOFF_SESSIONS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/func_$(corner).stamp $(HANDOFF_WORK)/shift_$(corner).stamp) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_WORK)/sdc_$(mode)_$(grade).stamp))
HANDOFF_PINS = $(HANDOFF_DIR)/pipit_ssm.pins.txt

.PHONY: handoff check-views handoff-all check-views-all handoff-clean

handoff: $(HANDOFF_DIR)/MANIFEST.txt

handoff-all:
	$(MAKE) handoff HANDOFF_REVISION=base
	$(MAKE) handoff HANDOFF_REVISION=eco

check-views-all:
	$(MAKE) check-views HANDOFF_REVISION=base
	$(MAKE) check-views HANDOFF_REVISION=eco

handoff-clean:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_CHECK_DIR)

# The final stage writes its DEF beside its database (the flow's make include
# says so for its own two layouts)
ifeq ($(filter $(HANDOFF_LAYOUT).def,$(FLOW_BUILD)/6_final.def $(ECO_BUILD)/6_final.def),)
$(HANDOFF_LAYOUT).def: $(HANDOFF_DB) ;
endif

# Copy the routed layout: database, DEF and GDS
$(HANDOFF_COPIES): $(HANDOFF_DIR)/pipit_ssm.%: $(HANDOFF_LAYOUT).%
	@mkdir -p $(dir $@)
	cp $< $@

# Run one view session of views.tcl when its inputs changed
# The stamp holds the settings and the checksum of every input; it is rewritten,
# and the session run, only when these change or an output is missing.
#   $(1): settings, $(2): the session's outputs, $(3): its environment
define handoff_session
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_DIR)/logs
	@{ echo "$(1)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@ && ls $(2) > /dev/null 2>&1; then rm $@.new; else \
	  log=$(HANDOFF_DIR)/logs/$(notdir $(basename $@)).log; \
	  echo "handoff: $(HANDOFF_REVISION) revision, $(notdir $(basename $@)) session, log $$log"; \
	  start=$$(date +%s); \
	  if $(3) VIEW_DB=$(HANDOFF_DB) VIEW_OUT=$(HANDOFF_DIR) \
	    $(PNR) -threads $(HANDOFF_THREADS) -exit $(HANDOFF_BLOCK)/views.tcl > $$log 2>&1; then \
	    echo "$(notdir $(basename $@)) $$(( $$(date +%s) - start )) s" >> $(HANDOFF_DIR)/logs/times.txt; \
	    mv $@.new $@; \
	  else \
	    tail -n 5 $$log; exit 1; \
	  fi; \
	fi
endef

# The func session of a corner extracts the layout and writes its SPEF and model;
# at SS it also writes the abstract and the netlist.
$(HANDOFF_WORK)/func_%.stamp: $(HANDOFF_SCRIPTS) $(HANDOFF_SDC_FILES) $(HANDOFF_DB) FORCE
	$(call handoff_session,func $* $(HANDOFF_SDC_FUNC),$(HANDOFF_DIR)/pipit_ssm_$*.spef $(HANDOFF_DIR)/pipit_ssm_func_$*.lib,\
	  VIEW_MODE=func VIEW_CORNER=$* VIEW_SDC=$(HANDOFF_SDC_FUNC))

# The shift session reads the corner's SPEF of the func session
$(HANDOFF_WORK)/shift_%.stamp: $(HANDOFF_SCRIPTS) $(HANDOFF_SDC_FILES) $(HANDOFF_DB) $(HANDOFF_WORK)/func_%.stamp FORCE
	$(call handoff_session,shift $* $(HANDOFF_SDC_SHIFT),$(HANDOFF_DIR)/pipit_ssm_shift_$*.lib,\
	  VIEW_MODE=shift VIEW_CORNER=$* VIEW_SDC=$(HANDOFF_SDC_SHIFT) VIEW_SPEF=$(HANDOFF_DIR)/pipit_ssm_$*.spef)

# Each mode's SDC at each grade (stem MODE_GRADE), from the slow corner's arrivals
$(HANDOFF_WORK)/sdc_%.stamp: $(HANDOFF_SCRIPTS) $(HANDOFF_SDC_FILES) $(HANDOFF_DB) $(HANDOFF_WORK)/func_ss.stamp FORCE
	$(call handoff_session,sdc $* $(HANDOFF_SDC_$*),$(HANDOFF_DIR)/pipit_ssm_$*.sdc,\
	  VIEW_STEP=sdc VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_SDC_NAME=pipit_ssm_$*.sdc VIEW_CORNER=ss \
	  VIEW_SDC=$(HANDOFF_SDC_$*) VIEW_SPEF=$(HANDOFF_DIR)/pipit_ssm_ss.spef)

# The pin order: the header pins checked on their revision's edge segment (east
# for the bases, south for the ECO revisions), and
# the table of every pin
$(HANDOFF_PINS): $(HANDOFF_LAYOUT).def scripts/pin_table.py scripts/pin_order.py
	@mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_PYTHON) scripts/pin_order.py --$(HANDOFF_PIN_EDGE) $< --output-dir $(HANDOFF_DIR)
	$(HANDOFF_PYTHON) scripts/pin_table.py --def $< --output $@

# List every view with its checksum and the commit that wrote it
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_COPIES) $(HANDOFF_SESSIONS) $(HANDOFF_PINS)
	@{ echo "# Pipit-SSM hand-off, $(HANDOFF_REVISION) revision"; \
	  echo "# written by make handoff at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- || echo ', with uncommitted changes')"; \
	  echo "# sha256 and file"; \
	  cd $(HANDOFF_DIR) && sha256sum $$(ls | grep -v -e '^MANIFEST' -e '^logs$$' -e '^work$$'); } > $(HANDOFF_WORK)/MANIFEST.txt
	@mv $(HANDOFF_WORK)/MANIFEST.txt $@
	@echo "handoff: $(HANDOFF_REVISION) revision written to $(HANDOFF_DIR); run times in $(HANDOFF_DIR)/logs/times.txt"

# ---------------------------------------------------------------------------
# View checks

HANDOFF_CHECK_CASES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(mode)_$(corner)))
HANDOFF_TIMING = scripts/model_timing.tcl $(HANDOFF_BLOCK)/setup.tcl

check-views: $(foreach case,$(HANDOFF_CHECK_CASES),$(addprefix $(HANDOFF_CHECK_DIR)/$(case)/,slacks_model.txt slacks_block_nocrpr.txt)) \
  $(HANDOFF_DIR)/MANIFEST.txt scripts/check_views.py
	@status=0; \
	$(HANDOFF_PYTHON) scripts/check_views.py pins --lef $(HANDOFF_DIR)/pipit_ssm.lef --netlist $(HANDOFF_DIR)/pipit_ssm.v \
	  --pins $(HANDOFF_PINS) || status=1; \
	$(HANDOFF_PYTHON) scripts/check_views.py model \
	  $(foreach case,$(HANDOFF_CHECK_CASES),--case $(HANDOFF_REVISION)/$(subst _,/,$(case))=$(HANDOFF_CHECK_DIR)/$(case)) \
	  || status=1; \
	exit $$status

# Run one session of model_timing.tcl; $(1): its environment
define handoff_timing
	@mkdir -p $(dir $@)
	@echo "handoff: $(HANDOFF_REVISION) revision, view check session $@"
	@if ! $(1) TIMING_OUT=$(dir $@) TIMING_SETUP=$(HANDOFF_BLOCK)/setup.tcl \
	  $(PNR) -threads $(HANDOFF_THREADS) -exit scripts/model_timing.tcl > $(basename $@).log 2>&1; then \
	  tail -n 5 $(basename $@).log; exit 1; \
	fi
endef

# The block's own timing, with and without clock reconvergence pessimism removal;
# the first also writes the wrapper top and its constraints
define handoff_check_rules
$(HANDOFF_CHECK_DIR)/$(1)_$(2)/slacks_block.txt: $(HANDOFF_TIMING) $(HANDOFF_SDC_FILES) $(HANDOFF_WORK)/func_$(2).stamp $(HANDOFF_DIR)/pipit_ssm.odb
	$$(call handoff_timing,TIMING_CORNER=$(2) TIMING_SIDE=block TIMING_DB=$(HANDOFF_DIR)/pipit_ssm.odb \
	  TIMING_SPEF=$(HANDOFF_DIR)/pipit_ssm_$(2).spef TIMING_SDC=$(HANDOFF_SDC_$(1)))

$(HANDOFF_CHECK_DIR)/$(1)_$(2)/slacks_block_nocrpr.txt: $(HANDOFF_TIMING) $(HANDOFF_SDC_FILES) $(HANDOFF_WORK)/func_$(2).stamp $(HANDOFF_DIR)/pipit_ssm.odb
	$$(call handoff_timing,TIMING_CORNER=$(2) TIMING_NO_CRPR=1 TIMING_SIDE=block TIMING_DB=$(HANDOFF_DIR)/pipit_ssm.odb \
	  TIMING_SPEF=$(HANDOFF_DIR)/pipit_ssm_$(2).spef TIMING_SDC=$(HANDOFF_SDC_$(1)))

# The timing model under the wrapper top
$(HANDOFF_CHECK_DIR)/$(1)_$(2)/slacks_model.txt: $(HANDOFF_TIMING) $(HANDOFF_CHECK_DIR)/$(1)_$(2)/slacks_block.txt \
  $(HANDOFF_WORK)/$(1)_$(2).stamp
	$$(call handoff_timing,TIMING_CORNER=$(2) TIMING_SIDE=model TIMING_LIB=$(HANDOFF_DIR)/pipit_ssm_$(1)_$(2).lib \
	  TIMING_WRAPPER=$$(dir $$@)wrapper.v TIMING_WRAPPER_SDC=$$(dir $$@)wrapper.sdc)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(eval $(call handoff_check_rules,$(mode),$(corner)))))

FORCE:
