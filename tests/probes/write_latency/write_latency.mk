# Probe: how long a ring write takes to act in the core after its last word
# reaches the ring node (interface description, Register ring)
#
#   make probe-write-latency   the locked bench's runs (design.json's list) and the
#                              directed runs on a copy of rtl/ with the probe's
#                              $display lines (tests/probes/write_latency/
#                              write_latency.patch); pairs each write's last word
#                              at the node with its act in the core and prints the
#                              count, median, 99th percentile and maximum latency a
#                              run and overall (write_latency.py); fails if a run
#                              fails, if a write is left unpaired for no known
#                              reason, or if the pairing passes a log with an act
#                              taken out
#
# The copy holds rtl/, tb/, model/ and design.json as committed at
# PROBE_WRITE_LATENCY_REVISION (HEAD unless set), under build/probe_write_latency;
# rtl/, tb/ and model/ are not changed. The sign-off command's design check refuses
# system tasks in the RTL, so the copy is built with Verilator directly, with the
# options of the directed runs: the locked bench by run_locked.sh from the copy's
# design file, the directed bench by tests/directed/run_directed.sh (its bench and
# model from this checkout). Both run at the design file's core clock, 1.176 ns.

PROBE_WRITE_LATENCY_DIR := build/probe_write_latency
PROBE_WRITE_LATENCY_HOME := tests/probes/write_latency
PROBE_WRITE_LATENCY_REVISION ?= HEAD

.PHONY: probe-write-latency

# The RUN=LOG arguments of the pairing script for the runs that a verdict file names
# (one "NAME: BENCH ..." line a run): $(call probe_write_latency_logs,VERDICTS,LOG_DIR)
define probe_write_latency_logs
$$(sed -n 's/^\([A-Za-z0-9_]*\): BENCH .*/\1/p' $(1) | while read run; do echo "$$run=$(2)/$$run.log"; done)
endef

probe-write-latency:
	rm -rf $(PROBE_WRITE_LATENCY_DIR)
	mkdir -p $(PROBE_WRITE_LATENCY_DIR)/src
	git archive --output=$(PROBE_WRITE_LATENCY_DIR)/src.tar $(PROBE_WRITE_LATENCY_REVISION) rtl tb model design.json
	tar -xf $(PROBE_WRITE_LATENCY_DIR)/src.tar -C $(PROBE_WRITE_LATENCY_DIR)/src
	rm $(PROBE_WRITE_LATENCY_DIR)/src.tar
	patch -p1 --no-backup-if-mismatch -d $(PROBE_WRITE_LATENCY_DIR)/src < $(PROBE_WRITE_LATENCY_HOME)/write_latency.patch
	$(PYTHON) scripts/rate_design.py --source $(PROBE_WRITE_LATENCY_DIR)/src/design.json \
	  --copy $(PROBE_WRITE_LATENCY_DIR)/src --output $(PROBE_WRITE_LATENCY_DIR)/design.json
	@# the runs; a failed run is reported here and fails the target at the end
	@status=0; \
	bash $(PROBE_WRITE_LATENCY_HOME)/run_locked.sh $(PROBE_WRITE_LATENCY_DIR)/design.json \
	  $(PROBE_WRITE_LATENCY_DIR)/locked > $(PROBE_WRITE_LATENCY_DIR)/locked.txt || status=1; \
	bash tests/directed/run_directed.sh $(PROBE_WRITE_LATENCY_DIR)/src/rtl \
	  $(PROBE_WRITE_LATENCY_DIR)/directed > $(PROBE_WRITE_LATENCY_DIR)/directed.txt || status=1; \
	cat $(PROBE_WRITE_LATENCY_DIR)/locked.txt $(PROBE_WRITE_LATENCY_DIR)/directed.txt; \
	echo $$status > $(PROBE_WRITE_LATENCY_DIR)/runs_status
	@status=0; \
	$(PYTHON) $(PROBE_WRITE_LATENCY_HOME)/write_latency.py \
	  $(call probe_write_latency_logs,$(PROBE_WRITE_LATENCY_DIR)/locked.txt,$(PROBE_WRITE_LATENCY_DIR)/locked) \
	  $(call probe_write_latency_logs,$(PROBE_WRITE_LATENCY_DIR)/directed.txt,$(PROBE_WRITE_LATENCY_DIR)/directed) \
	  > $(PROBE_WRITE_LATENCY_DIR)/figures.txt || status=$$?; \
	cat $(PROBE_WRITE_LATENCY_DIR)/figures.txt; \
	exit $$status
	@# A bad input: the ring run's log with the act of its first row write taken out
	@# (the first ACT line after the first last word taken as a row's last word);
	@# the pairing must fail on it
	awk '/^WLAT TAKE .* last=1 kind=row/ { found = 1 } found && !removed && /^WLAT ACT / { removed = 1; next } { print }' \
	  $(PROBE_WRITE_LATENCY_DIR)/locked/ring.log > $(PROBE_WRITE_LATENCY_DIR)/ring_act_removed.log
	diff $(PROBE_WRITE_LATENCY_DIR)/locked/ring.log $(PROBE_WRITE_LATENCY_DIR)/ring_act_removed.log || true
	@if $(PYTHON) $(PROBE_WRITE_LATENCY_HOME)/write_latency.py ring=$(PROBE_WRITE_LATENCY_DIR)/ring_act_removed.log; then \
	  echo "probe-write-latency: the pairing passed a log with an act taken out"; exit 1; \
	else \
	  echo "probe-write-latency: the pairing fails on a log with an act taken out, as it must"; \
	fi
	@test "$$(cat $(PROBE_WRITE_LATENCY_DIR)/runs_status)" = 0 || { echo "probe-write-latency: a bench run failed"; exit 1; }
