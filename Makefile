# Pipit-SSM build

NUM_MOD ?= 3
CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/pipit_ssm.toml

RTL_FILES := rtl/ssm_pkg.sv $(filter-out rtl/ssm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
PLATFORM_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                 asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef fakeregfile_128x64.lef)

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/pipit_ssm.v
FLOW_BUILD ?= build/flow
PLACED_DEF = $(FLOW_BUILD)/4_place.def
PLACED_DB = $(FLOW_BUILD)/4_place.odb

export FLOW_HOME

.PHONY: all synth bench mutants early placed-equiv checks selftest ci signoff trial clean FORCE

all: synth

# Stamp a stage's inputs by content
# The stamp file holds the settings and the checksum of every input. It is rewritten
# only when these change, so a stage is redone for changed content, never for a date.
# Each check writes a temporary file of its own (the shell's process number in
# its name), since the sign-off lanes run make side by side on the same stamps.
define content_stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { echo "$(1)"; sha256sum $(filter-out FORCE,$^); } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "make: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Synthesis and equivalence rules
include tools/tools.mk

# Own checks beside sign-off
include scripts/checks.mk

# Directed runs of the function faults found in releases 1.2 and 1.3
include tests/directed/directed.mk

# Layout flow
-include flow/flow.mk

ifeq ($(wildcard flow/flow.mk),)
floorplan place:
	@echo "make: the layout flow (flow/flow.mk) is not in place yet"
	@exit 1
endif

# Bench, with the design's description and the lock
bench: $(DIRECTED_BENCH)
	signoff run $(SIGNOFF_CONFIG) -j $(CORES) --only lock,design,bench --out build/signoff_bench

# Bench coverage, and faults planted in the RTL
mutants: $(DIRECTED_BENCH)
	signoff run $(SIGNOFF_CONFIG) -j $(CORES) --only lock,design,bench,coverage,mutants --out build/signoff_mutants

# Constraints and taps before routing, on the placed design or else the netlist
early: $(if $(wildcard $(PLACED_DEF)),$(PLACED_DEF),$(SYNTH_NETLIST))
	signoff run $(SIGNOFF_CONFIG) -j $(CORES) --early $< --out build/signoff_early

# Own checks on the netlist and the placed design
checks: $(SYNTH_NETLIST) $(PLACED_DB)
	$(PYTHON) scripts/design_files.py --design design.json
	$(PYTHON) scripts/slvt_share.py --max 32 $(SYNTH_NETLIST)
	$(PYTHON) scripts/slvt_share.py --max 32 $(PLACED_DEF)
	$(PYTHON) scripts/instance_count.py --srams 23 --max 100000 $(PLACED_DEF)
	$(PYTHON) scripts/utilisation.py --max 70 $(addprefix --lef ,$(PLATFORM_LEFS)) $(PLACED_DEF)

# Show that each own check fails on a bad input
selftest:
	@bash tests/selftest.sh
	@$(PYTHON) scripts/selftest_checks.py

# Continuous integration: the bench with its coverage and mutants (the mutant
# check runs the bench first, so that bench runs once) and the gathered line-rate
# run, a listed miss that passes only while it fails; beside them synthesis at
# the grade's clock, the base's layout to global placement, its proof against the
# RTL, the early constraint check, the own checks and their self-test; and the
# directed runs, on rtl/ (each must pass) and on release 1.2's and 1.3's RTL (each
# of that release's runs must fail).
ci:
	@$(PYTHON) scripts/ci_steps.py --log build/ci --lane "mutants line-rate-gathered" \
	  --lane "synth place:synth placed-equiv:place early:synth checks:place check-floorplan:place selftest" \
	  --lane "directed directed-1.2 directed-1.3"

# Everything to GDS, both revisions, the four sign-offs, the own checks and the views
include scripts/signoff.mk

# Rebuild of a past release from its commit
include scripts/release.mk

# The gathered line-rate run (a listed miss), and the structures tried against it
include tests/line_rate/line_rate.mk

# Design review DR-27's probe: short-gap streams at one tick a cycle
include tests/probes/gap7/gap7.mk

# The time from a ring write's last word at the node to its act in the core
include tests/probes/write_latency/write_latency.mk

# Design review DR-28's trial: the read decision restructured, in lockstep with release 1.1's
include tests/probes/dr28/dr28.mk

clean:
	rm -rf build/synth build/synth_trial build/placed_equiv build/ci build/signoff_* build/own_checks build/line_rate
