# Probe runs for design review DR-27: one stream at gap 7, and at gap 8, at one
# tick a cycle (tests/probes/gap7/gap7.patch adds the runs gap7 and gap8 to a
# copy of the bench), on main's sources and on the split of the reinsertion's
# E4 to E5 stage that the review weighs (tests/probes/gap7/split_e4e5.patch)
#
#   make probe-gap7                the runs gap7 and gap8 on a copy of main's rtl/,
#                                  tb/ and model/ (release 1.1's function); prints
#                                  their figures; passes only while gap8 passes
#                                  and gap7 fails on its rate (a listed miss)
#   make probe-gap7-split          the same runs with the split on the copy's RTL;
#                                  passes only if both runs fail with their visits
#                                  per 1,000 that the rate gives below 990
#   make probe-gap7-split-locked   the locked bench's runs (design.json's list, with
#                                  DR-1's assertion), the bench unchanged, on main's
#                                  sources with the split; fails where the sign-off
#                                  command's bench check fails
#
# PROBE_GAP7_SPLIT_CLAMP sets the split's clamp (a late target is searched from
# scan + this) after the patch; the patch's own is 4, one slot on from release
# 1.1's 3, as the review has it. Each clamp has its own folder.
#
# The copies and the sign-off runs are under build/probe_gap7; rtl/, tb/ and
# model/ are not changed. Each target remakes its copy, which takes a second.
# A copy holds rtl/, tb/, model/ and design.json as committed at
# PROBE_GAP7_REVISION (HEAD unless set), so that edits in progress in the
# checkout do not enter a run; the probe's patches are applied to it.
#
# The sign-off command takes the copy's design file through -D design=. Only the
# design and bench checks run; the bench runs at the design file's clock
# (main's, 1.176 ns).

PROBE_GAP7_DIR := build/probe_gap7
PROBE_GAP7_PATCH := tests/probes/gap7/gap7.patch
PROBE_GAP7_SPLIT_PATCH := tests/probes/gap7/split_e4e5.patch
PROBE_GAP7_RUNS := gap7 gap8
PROBE_GAP7_CONFIG ?= signoff/pipit_ssm.toml
PROBE_GAP7_REVISION ?= HEAD
PROBE_GAP7_SPLIT_CLAMP ?= 4
PROBE_GAP7_SPLIT_DIR := $(PROBE_GAP7_DIR)/split_clamp$(PROBE_GAP7_SPLIT_CLAMP)

.PHONY: probe-gap7 probe-gap7-split probe-gap7-split-locked

# A fresh copy of the committed sources: $(call probe_gap7_copy,FOLDER)
define probe_gap7_copy
	rm -rf $(1) $(1).tar
	mkdir -p $(1)
	git archive --output=$(1).tar $(PROBE_GAP7_REVISION) rtl tb model design.json
	tar -xf $(1).tar -C $(1)
	rm $(1).tar
endef

# The split on a copy's RTL, with the clamp set after the patch:
# $(call probe_gap7_split,FOLDER)
define probe_gap7_split
	patch -p1 --no-backup-if-mismatch -d $(1) < $(PROBE_GAP7_SPLIT_PATCH)
	sed -i "s/CLAMP = 15'd4;/CLAMP = 15'd$(PROBE_GAP7_SPLIT_CLAMP);/" $(1)/rtl/ssm_reinsert.sv
	grep -q "CLAMP = 15'd$(PROBE_GAP7_SPLIT_CLAMP);" $(1)/rtl/ssm_reinsert.sv
endef

# The copy's design file with the probe's runs only: the two runs that the
# patch adds, with the copy's paths, as for the line-rate copies.
# $(call probe_gap7_design,FOLDER)
define probe_gap7_design
	$(PYTHON) scripts/rate_design.py --source $(1)/src/design.json --copy $(1)/src --output $(1)/design.json \
	  --add-runs $(PROBE_GAP7_RUNS) --runs $(PROBE_GAP7_RUNS)
endef

# The sign-off command's design and bench checks on a folder's design file; the
# figure lines and each case's summary of every run are printed, and the
# command's exit status is kept. $(call probe_gap7_signoff,FOLDER)
define probe_gap7_signoff
	@status=0; \
	signoff run $(PROBE_GAP7_CONFIG) -j $(CORES) --only design,bench -D design=$(1)/design.json \
	  --out $(1)/signoff || status=$$?; \
	for run in $(PROBE_GAP7_RUNS); do \
	  echo "$$run:"; \
	  grep -E "^FIGURE |: burst [0-9]+: late inserts [0-9]+, lost|^BENCH" $(1)/signoff/bench/run.test=$$run.log; \
	done; \
	exit $$status
endef

# The committed sources under the probe's runs. On release 1.1's function the
# gap-8 run is placed exactly (no late insert, no lost tick) and must pass; the
# gap-7 run is late on every visit, since an insert is seen from the eighth
# cycle after its slot's read (interface, Reinsertion): a listed miss, so the
# target passes only while that run fails on its rate.
probe-gap7:
	$(call probe_gap7_copy,$(PROBE_GAP7_DIR)/src)
	patch -p1 --no-backup-if-mismatch -d $(PROBE_GAP7_DIR)/src < $(PROBE_GAP7_PATCH)
	$(call probe_gap7_design,$(PROBE_GAP7_DIR))
	-$(call probe_gap7_signoff,$(PROBE_GAP7_DIR))
	grep -q "^BENCH PASS" $(PROBE_GAP7_DIR)/signoff/bench/run.test=gap8.log
	$(PYTHON) scripts/expect_bench_failure.py --log $(PROBE_GAP7_DIR)/signoff/bench/run.test=gap7.log \
	  --figure gap7_visits_per_kvisit --below 1000

# The split under the probe's runs: each run must fail, and fail on its rate
probe-gap7-split:
	$(call probe_gap7_copy,$(PROBE_GAP7_SPLIT_DIR)/src)
	patch -p1 --no-backup-if-mismatch -d $(PROBE_GAP7_SPLIT_DIR)/src < $(PROBE_GAP7_PATCH)
	$(call probe_gap7_split,$(PROBE_GAP7_SPLIT_DIR)/src)
	$(call probe_gap7_design,$(PROBE_GAP7_SPLIT_DIR))
	-$(call probe_gap7_signoff,$(PROBE_GAP7_SPLIT_DIR))
	$(PYTHON) scripts/expect_bench_failure.py --log $(PROBE_GAP7_SPLIT_DIR)/signoff/bench/run.test=gap7.log \
	  --figure gap7_visits_per_kvisit --below 990
	$(PYTHON) scripts/expect_bench_failure.py --log $(PROBE_GAP7_SPLIT_DIR)/signoff/bench/run.test=gap8.log \
	  --figure gap8_visits_per_kvisit --below 990

# The locked bench, unchanged, on the split
probe-gap7-split-locked:
	$(call probe_gap7_copy,$(PROBE_GAP7_SPLIT_DIR)/locked/src)
	$(call probe_gap7_split,$(PROBE_GAP7_SPLIT_DIR)/locked/src)
	$(PYTHON) scripts/rate_design.py --source $(PROBE_GAP7_SPLIT_DIR)/locked/src/design.json \
	  --copy $(PROBE_GAP7_SPLIT_DIR)/locked/src \
	  --output $(PROBE_GAP7_SPLIT_DIR)/locked/design.json
	signoff run $(PROBE_GAP7_CONFIG) -j $(CORES) --only design,bench -D design=$(PROBE_GAP7_SPLIT_DIR)/locked/design.json \
	  --out $(PROBE_GAP7_SPLIT_DIR)/locked/signoff
