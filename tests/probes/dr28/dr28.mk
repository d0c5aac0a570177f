# Design review DR-28: the read decision restructured, as a trial beside
# release 1.1's (runs, Release 1.2 trials)
#
# The grade keeps release 1.1's read decision in rtl/: trial 0 closed both of
# its credit branches physically at 1.0526 ns, so the levers' order leaves the
# RTL as it is (plan, Release 1.2). The restructured form, the review's remedy,
# is kept here as a probe, so that its figures can be made again:
#
#   make dr28-lockstep       release 1.1's wheel scan beside the restructured
#                            one, on a copy of the sources with
#                            tests/probes/dr28/read_decision.patch and
#                            tests/probes/dr28/lockstep.patch applied, through
#                            all twelve runs of the bench: every output of the
#                            two must be equal in every cycle outside reset;
#                            the sign-off command's bench check is the verdict
#   make dr28-lockstep-unit  the same pair at unit level (the restructured
#                            wheel scan and occupancy array beside release
#                            1.1's wheel scan) on random stimulus that also
#                            reaches the cases the bench does not
#                            (tests/probes/dr28/lockstep_unit_tb.sv), one run
#                            a seed of DR28_UNIT_SEEDS; the simulator's exit is
#                            the verdict
#   make dr28-synth          the restructured copy synthesised with the
#                            project's script, beside main's synthesis
#
# The reference is rtl/ssm_wheel_scan.sv, release 1.1's module, renamed
# ssm_wheel_scan_1_1 and added at the end of the copy's wheel scan file, so that
# the copy's design file names the same sources as design.json.

DR28_DIR := build/dr28
DR28_SRC := $(DR28_DIR)/src
DR28_PATCH := tests/probes/dr28/read_decision.patch
DR28_LOCKSTEP_PATCH := tests/probes/dr28/lockstep.patch
DR28_REFERENCE := $(DR28_DIR)/ssm_wheel_scan_1_1.sv
DR28_DESIGN := $(DR28_DIR)/design.json
DR28_SOURCES := $(RTL_FILES) $(sort $(wildcard rtl/sram/*.sv tb/*.sv model/*.sv))
DR28_UNIT_BENCH := tests/probes/dr28/lockstep_unit_tb.sv
DR28_UNIT_SEEDS ?= 1 2 3 4
DR28_UNIT_CYCLES ?= 300000

.PHONY: dr28-lockstep dr28-lockstep-unit dr28-synth

# Release 1.1's wheel scan under the reference's name
$(DR28_REFERENCE): rtl/ssm_wheel_scan.sv
	@mkdir -p $(dir $@)
	sed -e 's/^module ssm_wheel_scan (/module ssm_wheel_scan_1_1 (/' $< > $@
	grep -q "^module ssm_wheel_scan_1_1 (" $@

# The copy, remade whenever a source or a patch changes
$(DR28_DIR)/src.stamp: $(DR28_PATCH) $(DR28_LOCKSTEP_PATCH) $(DR28_SOURCES) FORCE
	$(call content_stamp,DR-28 copy)

$(DR28_SRC)/applied.stamp: $(DR28_DIR)/src.stamp $(DR28_REFERENCE)
	@rm -rf $(DR28_SRC)
	@mkdir -p $(DR28_SRC)
	@cp -r rtl tb model $(DR28_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(DR28_SRC) < $(DR28_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(DR28_SRC) < $(DR28_LOCKSTEP_PATCH)
	cat $(DR28_REFERENCE) >> $(DR28_SRC)/rtl/ssm_wheel_scan.sv
	@cp $< $@

# The copy's design file: design.json with every source moved into the copy
$(DR28_DESIGN): design.json scripts/rate_design.py $(DR28_SRC)/applied.stamp
	$(PYTHON) scripts/rate_design.py --source design.json --copy $(DR28_SRC) --output $@

dr28-lockstep: $(DR28_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j $(CORES) --only design,bench -D design=$(DR28_DESIGN) \
	  --out $(DR28_DIR)/signoff

# The unit-level pair reads the restructured files without the lockstep patch
$(DR28_DIR)/unit_src.stamp: $(DR28_PATCH) rtl/ssm_occupancy.sv rtl/ssm_wheel_scan.sv FORCE
	$(call content_stamp,DR-28 unit copy)

$(DR28_DIR)/unit_src/applied.stamp: $(DR28_DIR)/unit_src.stamp
	@rm -rf $(DR28_DIR)/unit_src
	@mkdir -p $(DR28_DIR)/unit_src
	@cp -r rtl $(DR28_DIR)/unit_src/
	patch -p1 --no-backup-if-mismatch -d $(DR28_DIR)/unit_src < $(DR28_PATCH)
	@cp $< $@

# Each seed runs in a folder of its own; one thread each, one after another
DR28_UNIT_FILES = $(DR28_DIR)/unit_src/rtl/ssm_occupancy.sv $(DR28_DIR)/unit_src/rtl/ssm_wheel_scan.sv \
  $(DR28_REFERENCE) $(DR28_UNIT_BENCH)

dr28-lockstep-unit: $(DR28_DIR)/unit_src/applied.stamp $(DR28_REFERENCE) $(DR28_UNIT_BENCH)
	@for seed in $(DR28_UNIT_SEEDS); do \
	  mkdir -p $(DR28_DIR)/unit/seed$$seed; \
	  echo "dr28-lockstep-unit: seed $$seed"; \
	  ( cd $(DR28_DIR)/unit/seed$$seed && poppy sim --top lockstep_unit_tb --seed $$seed --threads 1 --x-initial 0 \
	    $(addprefix $(CURDIR)/,$(DR28_UNIT_FILES)) +cycles=$(DR28_UNIT_CYCLES) ) > $(DR28_DIR)/unit/seed$$seed.log 2>&1; \
	  status=$$?; \
	  grep -h "^LOCKSTEP UNIT" $(DR28_DIR)/unit/seed$$seed.log; \
	  if [ $$status -ne 0 ]; then grep -h -m 4 "ERROR\|FATAL" $(DR28_DIR)/unit/seed$$seed.log; exit 1; fi; \
	done

# The restructured copy's synthesis, for the trial's area and paths
$(DR28_DIR)/synth/pipit_ssm.v: $(DR28_DIR)/unit_src/applied.stamp tools/synth.tcl $(SDC_FILES)
	@rm -rf $(DR28_DIR)/synth && mkdir -p $(DR28_DIR)/synth
	$(call synthesize,$(DR28_DIR)/synth,$(patsubst rtl/%,$(DR28_DIR)/unit_src/rtl/%,$(RTL_FILES)),the DR-28 trial)

dr28-synth: $(DR28_DIR)/synth/pipit_ssm.v $(SYNTH_NETLIST)
	@grep -h "^area\|^cells\|^worst slack" $(SYNTH_DIR)/results.txt | sed 's/^/main:  /'
	@grep -h "^area\|^cells\|^worst slack" $(DR28_DIR)/synth/results.txt | sed 's/^/DR-28: /'
