# Release 1.1: the line-rate fix as a patch on a copy of the released sources
#
# rtl/, tb/ and model/ stay as released (RTL frozen at e6adce6). make copies them
# under build/rate/src, applies eco/rate.patch there, writes the copy's design
# file and synthesises the copy with the base's unchanged synthesis script.

RATE_DIR := build/rate
RATE_SRC := $(RATE_DIR)/src
RATE_PATCH := eco/rate.patch
RATE_DESIGN := $(RATE_DIR)/design.json
RATE_SIGNOFF_CONFIG := signoff/pipit_ssm_rate.toml
RATE_SYNTH_DIR := $(RATE_DIR)/synth
RATE_SYNTH_NETLIST := $(RATE_SYNTH_DIR)/pipit_ssm.v
RATE_RTL_FILES := $(patsubst rtl/%,$(RATE_SRC)/rtl/%,$(RTL_FILES))
RELEASED_SOURCES := $(sort $(wildcard rtl/*.sv rtl/sram/*.sv tb/*.sv model/*.sv))

.PHONY: rate-src rate-synth line-rate-1.0

rate-src: $(RATE_SRC)/applied.stamp $(RATE_DESIGN)
rate-synth: $(RATE_SYNTH_NETLIST)

# The copy, remade whenever the patch or a released source changes
$(RATE_DIR)/src.stamp: $(RATE_PATCH) $(RELEASED_SOURCES) FORCE
	$(call content_stamp,rate sources)

$(RATE_SRC)/applied.stamp: $(RATE_DIR)/src.stamp
	@rm -rf $(RATE_SRC)
	@mkdir -p $(RATE_SRC)
	@cp -r rtl tb model $(RATE_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(RATE_SRC) < $(RATE_PATCH)
	@cp $< $@

$(RATE_RTL_FILES): $(RATE_SRC)/applied.stamp

# The copy's design file: the released one with the copy's sources
$(RATE_DESIGN): design.json scripts/rate_design.py $(RATE_SRC)/applied.stamp
	$(PYTHON) scripts/rate_design.py --source design.json --copy $(RATE_SRC) --output $@

# Synthesis of the copy, with the released script and constraints
$(RATE_SYNTH_DIR)/synth.stamp: tools/tools.mk tools/synth.tcl tools/connect_gate_test_enable.py $(RATE_SRC)/applied.stamp $(SDC_FILES) FORCE
	$(call content_stamp,NUM_MOD=$(NUM_MOD) $(RATE_RTL_FILES))

$(RATE_SYNTH_NETLIST): $(RATE_SYNTH_DIR)/synth.stamp
	$(call synthesize,$(RATE_SYNTH_DIR),$(RATE_RTL_FILES),the release 1.1 copy)

# The line-rate run of the release 1.1 bench on the released RTL and model. It must
# fail (release 1.0 makes fewer than 1,000 decisions per 1,000 cycles at line rate);
# the target fails if it passes, or if the run printed no figure.
RATE_DESIGN_1_0 := $(RATE_DIR)/design_1_0_line_rate.json

$(RATE_DESIGN_1_0): design.json scripts/rate_design.py $(RATE_SRC)/applied.stamp
	$(PYTHON) scripts/rate_design.py --source design.json --copy $(RATE_SRC) --output $@ --released-rtl --runs line_rate

line-rate-1.0: $(RATE_DESIGN_1_0)
	-signoff run $(RATE_SIGNOFF_CONFIG) -j $(CORES) -D design=$(RATE_DESIGN_1_0) --only design,bench \
	  --out build/signoff_line_rate_1_0
	$(PYTHON) scripts/expect_bench_failure.py --log build/signoff_line_rate_1_0/bench/run.test=line_rate.log \
	  --figure line_rate_decisions_per_kcycle --below 1000

# Probe of gathered due visits (design review, R3-2): the line-rate run with the
# slow streams' places drawn at random (tests/probes/line_rate_gathered.patch on a
# copy of the 1.1 bench), on release 1.1 and on release 1.0. A listed miss: each
# target fails while its run falls short, and prints the run's figure and notes.
RATE_PROBE_SRC := $(RATE_DIR)/probe_src
RATE_PROBE_PATCH := tests/probes/line_rate_gathered.patch
RATE_PROBE_DESIGN_1_1 := $(RATE_DIR)/design_1.1_gathered.json
RATE_PROBE_DESIGN_1_0 := $(RATE_DIR)/design_1.0_gathered.json

.PHONY: line-rate-gathered line-rate-gathered-1.1 line-rate-gathered-1.0

$(RATE_PROBE_SRC)/applied.stamp: $(RATE_SRC)/applied.stamp $(RATE_PROBE_PATCH)
	@rm -rf $(RATE_PROBE_SRC)
	@mkdir -p $(RATE_PROBE_SRC)
	@cp -r $(RATE_SRC)/rtl $(RATE_SRC)/tb $(RATE_SRC)/model $(RATE_PROBE_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(RATE_PROBE_SRC) < $(RATE_PROBE_PATCH)
	@cp $< $@

$(RATE_PROBE_DESIGN_1_1): design.json scripts/rate_design.py $(RATE_PROBE_SRC)/applied.stamp
	$(PYTHON) scripts/rate_design.py --source design.json --copy $(RATE_PROBE_SRC) --output $@ --runs line_rate

$(RATE_PROBE_DESIGN_1_0): design.json scripts/rate_design.py $(RATE_PROBE_SRC)/applied.stamp
	$(PYTHON) scripts/rate_design.py --source design.json --copy $(RATE_PROBE_SRC) --output $@ --released-rtl --runs line_rate

# The sign-off command's bench check is the verdict; the log's figure and notes follow it.
line-rate-gathered-1.1 line-rate-gathered-1.0: line-rate-gathered-%: $(RATE_DIR)/design_%_gathered.json
	signoff run $(RATE_SIGNOFF_CONFIG) -j $(CORES) -D design=$< --only design,bench \
	  --out build/signoff_line_rate_gathered_$*; \
	status=$$?; \
	grep -h -e "^FIGURE" -e "line_rate:" -e "too many errors" build/signoff_line_rate_gathered_$*/bench/run.test=line_rate.log; \
	exit $$status

line-rate-gathered: line-rate-gathered-1.1 line-rate-gathered-1.0
