# Directed runs: one for each function fault of release 1.2 that a rule of the
# interface description catches (runs, Release 1.3)
#
#   make directed        the directed runs on rtl/; every run must pass
#   make directed-1.2    the same runs on release 1.2's rtl/ (commit 8828e31);
#                        every run must fail
#
# The directed bench is the locked testbench under another name with the runs of
# tests/directed/*.svh in place of its own (tests/directed/directed_bench.py). The
# sign-off command runs it as an extra bench in its coverage and mutant checks;
# the targets here build it with Verilator as the bench check builds the locked
# bench, and run it.

DIRECTED_BENCH := build/directed/pipit_ssm_directed_tb.sv
DIRECTED_RELEASE ?= 8828e31

.PHONY: directed directed-1.2

$(DIRECTED_BENCH): tb/pipit_ssm_tb.sv tests/directed/directed_bench.py
	@mkdir -p $(dir $@)
	$(PYTHON) tests/directed/directed_bench.py --bench tb/pipit_ssm_tb.sv --output $@

directed:
	bash tests/directed/run_directed.sh rtl build/directed/main

# Release 1.2's RTL from its commit; each run must end in BENCH FAIL
directed-1.2:
	rm -rf build/directed/release_1_2
	mkdir -p build/directed/release_1_2/src
	git archive --output=build/directed/release_1_2/src.tar $(DIRECTED_RELEASE) rtl
	tar -xf build/directed/release_1_2/src.tar -C build/directed/release_1_2/src
	-bash tests/directed/run_directed.sh build/directed/release_1_2/src/rtl build/directed/release_1_2 \
	  | tee build/directed/release_1_2/verdicts.txt
	$(PYTHON) tests/directed/expect_all_fail.py build/directed/release_1_2/verdicts.txt
