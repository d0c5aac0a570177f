# Sign-off of release 1.4: both revisions at both grades
#
#   make signoff                       the two layouts to GDS: the base (F7) and the
#                                      ECO revision (E7). Then in three lanes side by
#                                      side: the signoff command on both revisions
#                                      at 850 MHz, one after the other; on both at
#                                      950 MHz; and every own check on both layouts,
#                                      then both revisions' views and their checks
#   make signoff SIGNOFF_FLAGS=--release   the same with the release bars
#
# Each step writes its log under build/signoff_steps and prints one line with its
# verdict; the target fails when any step fails. Releases 1.0 and 1.1 are rebuilt
# from their commits (make release-rebuild).

SIGNOFF_JOBS ?= 5
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_CONFIG := signoff/pipit_ssm_eco.toml
GRADE_SIGNOFF_CONFIG := signoff/pipit_ssm_950.toml
GRADE_ECO_SIGNOFF_CONFIG := signoff/pipit_ssm_950_eco.toml
GRADE_DESIGN := build/design_950.json

BASE_LAYOUT := build/flow/6_final
ECO_LAYOUT := build/eco/6_final
PLATFORM_LEF_FLAGS = $(addprefix --lef ,$(PLATFORM_LEFS))

# The own checks, in the order they run
OWN_CHECKS_BASE := own-directed own-directed-1.2 own-directed-1.3 own-xcheck own-scan-flush-base own-clock-check-base own-pin-order-base own-slvt-base \
  own-utilisation-base own-instance-count-base own-floorplan-base
OWN_CHECKS_ECO := own-scan-flush-eco own-clock-check-eco own-pin-order-eco own-macros-eco own-budgets-eco \
  own-budgets-eco-950 own-slvt-eco own-utilisation-eco own-instance-count-eco
VIEW_STEPS := handoff-base check-views-base handoff-eco check-views-eco

.PHONY: signoff layouts signoff-base signoff-eco signoff-950 signoff-950-eco own-checks own-directed own-directed-1.2 own-directed-1.3 \
  $(OWN_CHECKS_BASE) $(OWN_CHECKS_ECO) $(VIEW_STEPS)

layouts: $(BASE_LAYOUT).def $(BASE_LAYOUT).gds $(ECO_LAYOUT).def $(ECO_LAYOUT).gds

signoff: layouts $(GRADE_DESIGN) $(DIRECTED_BENCH)
	@$(PYTHON) scripts/ci_steps.py --log build/signoff_steps --verdict \
	  --lane "signoff-base signoff-eco" \
	  --lane "signoff-950 signoff-950-eco" \
	  --lane "$(OWN_CHECKS_BASE) $(OWN_CHECKS_ECO) $(VIEW_STEPS)"

# The grade's design file: the design's, with the core clock at 1.0526 ns, so that
# the bench runs at the grade's period
$(GRADE_DESIGN): design.json scripts/grade_design.py
	$(PYTHON) scripts/grade_design.py --source design.json --period-ns 1.0526 --output $@

# The command on each revision at each grade
signoff-base: $(BASE_LAYOUT).def $(BASE_LAYOUT).gds $(DIRECTED_BENCH)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_full

signoff-eco: $(ECO_LAYOUT).def $(ECO_LAYOUT).gds $(DIRECTED_BENCH)
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_eco

signoff-950: $(BASE_LAYOUT).def $(BASE_LAYOUT).gds $(GRADE_DESIGN) $(DIRECTED_BENCH)
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_950

signoff-950-eco: $(ECO_LAYOUT).def $(ECO_LAYOUT).gds $(GRADE_DESIGN) $(DIRECTED_BENCH)
	signoff run $(GRADE_ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_950_eco

# Own checks, without the command
own-checks: layouts
	@$(PYTHON) scripts/ci_steps.py --log build/own_checks/steps --verdict --lane "$(OWN_CHECKS_BASE) $(OWN_CHECKS_ECO)"

# The directed runs of release 1.2's and release 1.3's function faults: on rtl/ each
# must pass, on the release's RTL each of its runs must fail (the sign-off command
# counts them only outside a release, as an extra bench of its coverage and mutant
# checks)
own-directed:
	$(MAKE) directed
own-directed-1.2:
	$(MAKE) directed-1.2
own-directed-1.3:
	$(MAKE) directed-1.3

# Base (F7): reset in four states, scan flush, clock insertion and skew, pin order,
# SLVT share, utilisation, instance count, floorplan and scan targets
own-xcheck:
	$(MAKE) xcheck

own-scan-flush-base: $(BASE_LAYOUT).def
	$(MAKE) scan-flush SCAN_LAYOUT=$(BASE_LAYOUT).def SCAN_CHAINS=build/flow/scan_chains.txt

own-clock-check-base: $(BASE_LAYOUT).def
	$(MAKE) clock-check CLOCK_LAYOUT=$(BASE_LAYOUT).def CLOCK_SPEF_SS=$(BASE_LAYOUT).spef \
	  CLOCK_SPEF_FF=$(BASE_LAYOUT).spef CLOCK_SDC=$(CURDIR)/constraints/pipit_ssm_950_func.sdc \
	  CHECKS_WORK=$(CURDIR)/build/own_checks/base

own-pin-order-base: $(BASE_LAYOUT).def
	$(MAKE) pin-order PIN_BASE_DEF=$(BASE_LAYOUT).def CHECKS_WORK=$(CURDIR)/build/own_checks/base

own-slvt-base: $(BASE_LAYOUT).def
	$(PYTHON) scripts/slvt_share.py --max 32 $<

own-utilisation-base: $(BASE_LAYOUT).def
	$(PYTHON) scripts/utilisation.py --max 70 $(PLATFORM_LEF_FLAGS) $<

own-instance-count-base: $(BASE_LAYOUT).def
	$(PYTHON) scripts/instance_count.py --srams 23 --max 100000 $<

own-floorplan-base: $(PLACED_DB)
	$(MAKE) check-floorplan

# ECO revision (E7): scan flush with the base's chains, clock insertion and skew, pin
# order against the base's, macros in the base's places, the revision's header
# budgets as the timer reads them, SLVT share, utilisation, instance count
own-scan-flush-eco: $(ECO_LAYOUT).def $(BASE_LAYOUT).def
	$(MAKE) scan-flush SCAN_LAYOUT=$(ECO_LAYOUT).def SCAN_CHAINS=build/flow/scan_chains.txt \
	  SCAN_BASE_LAYOUT=$(BASE_LAYOUT).def CHECKS_WORK=$(CURDIR)/build/own_checks/eco

own-clock-check-eco: $(ECO_LAYOUT).def
	$(MAKE) clock-check CLOCK_LAYOUT=$(ECO_LAYOUT).def CLOCK_SPEF_SS=$(ECO_LAYOUT).spef \
	  CLOCK_SPEF_FF=$(ECO_LAYOUT).spef CLOCK_SDC=$(CURDIR)/constraints/eco/pipit_ssm_950_eco_func.sdc \
	  CHECKS_WORK=$(CURDIR)/build/own_checks/eco

own-pin-order-eco: $(ECO_LAYOUT).def $(BASE_LAYOUT).def
	$(MAKE) pin-order PIN_BASE_DEF=$(BASE_LAYOUT).def PIN_ECO_DEF=$(ECO_LAYOUT).def CHECKS_WORK=$(CURDIR)/build/own_checks/eco

own-macros-eco: $(ECO_LAYOUT).def $(BASE_LAYOUT).def
	$(MAKE) macro-check MACRO_BASE_DEF=$(BASE_LAYOUT).def MACRO_ECO_DEF=$(ECO_LAYOUT).def

own-budgets-eco: $(ECO_LAYOUT).def
	$(MAKE) eco-sdc-check ECO_SDC_LAYOUT=$(ECO_LAYOUT).def CHECKS_WORK=$(CURDIR)/build/own_checks/eco

own-budgets-eco-950: $(ECO_LAYOUT).def
	$(MAKE) eco-sdc-check ECO_SDC_LAYOUT=$(ECO_LAYOUT).def CHECKS_WORK=$(CURDIR)/build/own_checks/eco_950 \
	  ECO_SDC_FUNC=$(CURDIR)/constraints/eco/pipit_ssm_950_eco_func.sdc \
	  ECO_SDC_SHIFT=$(CURDIR)/constraints/eco/pipit_ssm_950_eco_shift.sdc

own-slvt-eco: $(ECO_LAYOUT).def
	$(PYTHON) scripts/slvt_share.py --max 32 $<

own-utilisation-eco: $(ECO_LAYOUT).def
	$(PYTHON) scripts/utilisation.py --max 70 $(PLATFORM_LEF_FLAGS) $<

own-instance-count-eco: $(ECO_LAYOUT).def
	$(PYTHON) scripts/instance_count.py --srams 23 --max 100000 $<

# Hand-off views of each revision, and their checks
handoff-base:
	$(MAKE) handoff HANDOFF_REVISION=base
check-views-base:
	$(MAKE) check-views HANDOFF_REVISION=base
handoff-eco:
	$(MAKE) handoff HANDOFF_REVISION=eco
check-views-eco:
	$(MAKE) check-views HANDOFF_REVISION=eco
