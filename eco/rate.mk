# Release 1.1: the line-rate fix as a patch on a copy of the released sources
#
# rtl/, tb/ and model/ stay as released (RTL frozen at e6adce6). make copies them
# under build/rate/src, applies eco/rate.patch there, writes the copy's design
# file and synthesises the copy with the base's unchanged synthesis script.

RATE_DIR := build/rate
RATE_SRC := $(RATE_DIR)/src
RATE_PATCH := eco/rate.patch
RATE_DESIGN := $(RATE_DIR)/design.json
RATE_SYNTH_DIR := $(RATE_DIR)/synth
RATE_SYNTH_NETLIST := $(RATE_SYNTH_DIR)/pipit_ssm.v
RATE_RTL_FILES := $(patsubst rtl/%,$(RATE_SRC)/rtl/%,$(RTL_FILES))
RELEASED_SOURCES := $(sort $(wildcard rtl/*.sv rtl/sram/*.sv tb/*.sv model/*.sv))

.PHONY: rate-src rate-synth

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
