# The line-rate run of release 2.0's plan, and the structures tried against it
#
#   make line-rate-gathered        the run on main's sources (release 1.1's
#                                  function): a listed miss, so the target passes
#                                  only while the run fails with its figure below
#                                  1,000
#   make line-rate-variants        the run on each variant of release 1.1's
#                                  scheduler that scripts/scan_variant.py makes
#                                  (design review, DR-24); a table of every
#                                  variant's windows in build/line_rate/variants.txt
#   make line-rate-variant-areas   trial synthesis of each variant, with the
#                                  area of main's synthesis beside it (DR-26),
#                                  in build/line_rate/areas.txt
#   make line-rate-gap16           the probe tests/probes/line_rate_gap16.patch
#                                  (the half-line stream at gap 16 instead of 8)
#                                  on some of the variants, in build/line_rate/gap16.txt
#
# The copy is main's rtl/, tb/ and model/ (release 1.1's function) with
# tests/line_rate/line_rate_places.patch applied to its bench; the locked bench
# itself is not changed. The records of release 2.0's study (runs, line rate)
# name the commit their figures come from.

LINE_RATE_DIR := build/line_rate
LINE_RATE_SRC := $(LINE_RATE_DIR)/src
LINE_RATE_PATCH := tests/line_rate/line_rate_places.patch
LINE_RATE_DATA := tests/line_rate/worst_draw.hex
LINE_RATE_DESIGN := $(LINE_RATE_DIR)/design_gathered.json
LINE_RATE_OUT := build/signoff_line_rate_gathered
LINE_RATE_VARIANTS := $(shell $(PYTHON) scripts/scan_variant.py --list)
LINE_RATE_VARIANT_INPUTS := scripts/scan_variant.py tests/probes/scan_variants/ssm_wheel_scan.sv
LINE_RATE_GAP16_SRC := $(LINE_RATE_DIR)/src_gap16
LINE_RATE_GAP16_PATCH := tests/probes/line_rate_gap16.patch
LINE_RATE_GAP16_VARIANTS := calibration pairs-dr23 pairs-gap-add queue-16 queue-16-no-recovery pairs-dr1-q16 \
  pairs-oracle-q16

.PHONY: line-rate-gathered line-rate-variants line-rate-variant-areas line-rate-gap16

# The copy, remade whenever a source or the patch changes
LINE_RATE_SOURCES := $(sort $(wildcard rtl/*.sv rtl/sram/*.sv tb/*.sv model/*.sv))

$(LINE_RATE_DIR)/src.stamp: $(LINE_RATE_SOURCES) $(LINE_RATE_PATCH) FORCE
	$(call content_stamp,line-rate copy)

$(LINE_RATE_SRC)/applied.stamp: $(LINE_RATE_DIR)/src.stamp
	@rm -rf $(LINE_RATE_SRC)
	@mkdir -p $(LINE_RATE_SRC)
	@cp -r rtl tb model $(LINE_RATE_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(LINE_RATE_SRC) < $(LINE_RATE_PATCH)
	@cp $< $@

$(LINE_RATE_DESIGN): design.json scripts/rate_design.py $(LINE_RATE_SRC)/applied.stamp $(LINE_RATE_DATA)
	$(PYTHON) scripts/rate_design.py --source design.json --copy $(LINE_RATE_SRC) --output $@ \
	  --runs line_rate --data tests/line_rate

# The gap-16 probe's copy: the line-rate copy with the probe's patch on its bench
$(LINE_RATE_DIR)/src_gap16.stamp: $(LINE_RATE_SRC)/applied.stamp $(LINE_RATE_GAP16_PATCH) FORCE
	$(call content_stamp,gap-16 probe copy)

$(LINE_RATE_GAP16_SRC)/applied.stamp: $(LINE_RATE_DIR)/src_gap16.stamp
	@rm -rf $(LINE_RATE_GAP16_SRC)
	@mkdir -p $(LINE_RATE_GAP16_SRC)
	@cp -r $(LINE_RATE_SRC)/rtl $(LINE_RATE_SRC)/tb $(LINE_RATE_SRC)/model $(LINE_RATE_GAP16_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(LINE_RATE_GAP16_SRC) < $(LINE_RATE_GAP16_PATCH)
	@cp $< $@

# Main's sources under the run: the sign-off command's bench check fails, and the
# check of its log decides
line-rate-gathered: $(LINE_RATE_DESIGN)
	-signoff run $(SIGNOFF_CONFIG) -j $(CORES) --only design,bench -D design=$(LINE_RATE_DESIGN) \
	  --out $(LINE_RATE_OUT)
	$(PYTHON) scripts/expect_bench_failure.py --log $(LINE_RATE_OUT)/bench/run.test=line_rate.log \
	  --figure line_rate_decisions_per_kcycle --below 1000

# A set of variants on one copy: $(call variant_set,SET,COPY). Each variant gets its
# copy, its design file, the run through the sign-off command's bench check (which
# fails wherever the variant misses the line) and its synthesis. The variants are
# probes: their verdicts are read from the table, not from make.
define variant_set
$(LINE_RATE_DIR)/$(1)/%/src.stamp: $(2)/applied.stamp $(LINE_RATE_VARIANT_INPUTS) FORCE
	$$(call content_stamp,variant $$* on $(2))

$(LINE_RATE_DIR)/$(1)/%/design.json: $(LINE_RATE_DIR)/$(1)/%/src.stamp design.json scripts/rate_design.py
	$(PYTHON) scripts/scan_variant.py --source $(2) --output $(LINE_RATE_DIR)/$(1)/$$*/src --variant $$*
	$(PYTHON) scripts/rate_design.py --source design.json --copy $(LINE_RATE_DIR)/$(1)/$$*/src --output $$@ \
	  --runs line_rate --data tests/line_rate

$(LINE_RATE_DIR)/$(1)/%/bench.log: $(LINE_RATE_DIR)/$(1)/%/design.json
	-signoff run $(SIGNOFF_CONFIG) -j 2 --only design,bench -D design=$$< \
	  --out $(LINE_RATE_DIR)/$(1)/$$*/signoff > $(LINE_RATE_DIR)/$(1)/$$*/signoff.txt 2>&1
	cp $(LINE_RATE_DIR)/$(1)/$$*/signoff/bench/run.test=line_rate.log $$@

$(LINE_RATE_DIR)/$(1)/%/synth.log: $(LINE_RATE_DIR)/$(1)/%/design.json tools/synth.tcl
	rm -rf $(LINE_RATE_DIR)/$(1)/$$*/synth
	mkdir -p $(LINE_RATE_DIR)/$(1)/$$*/synth
	$(SYNTHESIS) tools/synth.tcl $(NUM_MOD) $(LINE_RATE_DIR)/$(1)/$$*/synth \
	  $$(patsubst rtl/%,$(LINE_RATE_DIR)/$(1)/$$*/src/rtl/%,$(RTL_FILES)) > $$@ 2>&1

# kept between runs, so that a variant is remade only when its inputs change
.PRECIOUS: $(LINE_RATE_DIR)/$(1)/%/src.stamp $(LINE_RATE_DIR)/$(1)/%/design.json
endef

$(eval $(call variant_set,variants,$(LINE_RATE_SRC)))
$(eval $(call variant_set,gap16,$(LINE_RATE_GAP16_SRC)))

line-rate-variants: $(foreach variant,$(LINE_RATE_VARIANTS),$(LINE_RATE_DIR)/variants/$(variant)/bench.log)
	$(PYTHON) scripts/line_rate_table.py --output $(LINE_RATE_DIR)/variants.txt \
	  $(foreach variant,$(LINE_RATE_VARIANTS),$(variant)=$(LINE_RATE_DIR)/variants/$(variant)/bench.log)

line-rate-variant-areas: $(SYNTH_NETLIST) \
  $(foreach variant,$(LINE_RATE_VARIANTS),$(LINE_RATE_DIR)/variants/$(variant)/synth.log)
	$(PYTHON) scripts/synth_area_table.py --reference main=$(SYNTH_DIR)/synth.log --output $(LINE_RATE_DIR)/areas.txt \
	  $(foreach variant,$(LINE_RATE_VARIANTS),$(variant)=$(LINE_RATE_DIR)/variants/$(variant)/synth.log)

line-rate-gap16: $(foreach variant,$(LINE_RATE_GAP16_VARIANTS),$(LINE_RATE_DIR)/gap16/$(variant)/bench.log)
	$(PYTHON) scripts/line_rate_table.py --output $(LINE_RATE_DIR)/gap16.txt \
	  $(foreach variant,$(LINE_RATE_GAP16_VARIANTS),$(variant)=$(LINE_RATE_DIR)/gap16/$(variant)/bench.log)
