# Directed runs: one for each function fault of release 1.2 that a rule of the
# interface description catches (runs, Release 1.3), and one for each input of
# release 1.3's fault, ring words lost behind the words of a read that is over
# (runs, Release 1.4)
#
#   make directed        every directed run on rtl/; each must pass
#   make directed-1.2    release 1.2's runs on release 1.2's rtl/ (commit 8828e31);
#                        each must fail
#   make directed-1.3    release 1.3's runs on release 1.3's rtl/ (commit 9c7e806);
#                        each must fail
#
# The directed bench is the locked testbench under another name with the runs of
# tests/directed/*.svh in place of its own (tests/directed/directed_bench.py). The
# sign-off command runs it as an extra bench in its coverage and mutant checks;
# the targets here build it with Verilator as the bench check builds the locked
# bench, and run it.

DIRECTED_BENCH := build/directed/pipit_ssm_directed_tb.sv
DIRECTED_RELEASE ?= 8828e31
DIRECTED_RUNS_1_2 := drain_headers reset_core_only cut_pair held_bus_ring retry_far
DIRECTED_RELEASE_1_3 ?= 9c7e806
DIRECTED_RUNS_1_3 := not_ready_write ended_reads

.PHONY: directed directed-1.2 directed-1.3

$(DIRECTED_BENCH): tb/pipit_ssm_tb.sv tests/directed/directed_bench.py
	@mkdir -p $(dir $@)
	$(PYTHON) tests/directed/directed_bench.py --bench tb/pipit_ssm_tb.sv --output $@

directed:
	bash tests/directed/run_directed.sh rtl build/directed/main

# A past release's RTL from its commit; each run of that release's faults must end
# in BENCH FAIL: $(call directed_release,FOLDER,COMMIT,RUNS)
define directed_release
	rm -rf build/directed/$(1)
	mkdir -p build/directed/$(1)/src
	git archive --output=build/directed/$(1)/src.tar $(2) rtl
	tar -xf build/directed/$(1)/src.tar -C build/directed/$(1)/src
	-bash tests/directed/run_directed.sh build/directed/$(1)/src/rtl build/directed/$(1) $(3) \
	  | tee build/directed/$(1)/verdicts.txt
	$(PYTHON) tests/directed/expect_all_fail.py build/directed/$(1)/verdicts.txt $(3)
endef

directed-1.2:
	$(call directed_release,release_1_2,$(DIRECTED_RELEASE),$(DIRECTED_RUNS_1_2))

directed-1.3:
	$(call directed_release,release_1_3,$(DIRECTED_RELEASE_1_3),$(DIRECTED_RUNS_1_3))
