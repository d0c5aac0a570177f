# Sign-off of both releases' revisions: the command, the own checks and the hand-off views
#
#   make signoff                       the four layouts to GDS: release 1.0's base (F4) and
#                                      ECO revision (E1), release 1.1's fixed base and fixed
#                                      ECO revision. Then in three lanes side by side: the
#                                      signoff command on release 1.0's two configurations,
#                                      one after the other; on release 1.1's two; and every
#                                      own check on all four layouts, then the 1.1 views and
#                                      their checks
#   make signoff SIGNOFF_FLAGS=--release   the same with the release bars
#   make signoff-1.0                   release 1.0 alone, as it was released (two lanes)
#
# Each step writes its log under build/signoff_steps and prints one line with its
# verdict; the target fails when any step fails.

SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_CONFIG := signoff/pipit_ssm_eco.toml
ECO_RATE_SIGNOFF_CONFIG := signoff/pipit_ssm_eco_rate.toml

BASE_LAYOUT := build/flow/6_final
ECO_LAYOUT := build/eco/6_final
RATE_LAYOUT := build/rate/flow/6_final
ECO_RATE_LAYOUT := build/rate/eco/6_final
PLATFORM_LEF_FLAGS = $(addprefix --lef ,$(PLATFORM_LEFS))

# The own checks, in the order they run
OWN_CHECKS_BASE := own-xcheck own-scan-flush-base own-clock-check-base own-pin-order-base own-slvt-base \
  own-utilisation-base own-instance-count-base own-floorplan-base
OWN_CHECKS_ECO := own-scan-flush-eco own-clock-check-eco own-pin-order-eco own-macros-eco own-budgets-eco \
  own-slvt-eco own-utilisation-eco own-instance-count-eco
OWN_CHECKS_RATE := own-xcheck-rate own-scan-flush-rate own-clock-check-rate own-pin-order-rate own-macros-rate \
  own-slvt-rate own-utilisation-rate own-instance-count-rate own-floorplan-rate
OWN_CHECKS_ECO_RATE := own-scan-flush-eco-rate own-clock-check-eco-rate own-pin-order-eco-rate own-macros-eco-rate \
  own-budgets-eco-rate own-slvt-eco-rate own-utilisation-eco-rate own-instance-count-eco-rate
VIEW_STEPS := handoff-base check-views-base handoff-eco check-views-eco
VIEW_STEPS_RATE := handoff-rate check-views-rate handoff-eco-rate check-views-eco-rate

.PHONY: signoff signoff-1.0 layouts layouts-rate signoff-base signoff-eco signoff-rate signoff-eco-rate \
  own-checks own-checks-rate $(OWN_CHECKS_BASE) $(OWN_CHECKS_ECO) $(OWN_CHECKS_RATE) $(OWN_CHECKS_ECO_RATE) \
  $(VIEW_STEPS) $(VIEW_STEPS_RATE)

layouts: $(BASE_LAYOUT).def $(BASE_LAYOUT).gds $(ECO_LAYOUT).def $(ECO_LAYOUT).gds
layouts-rate: $(RATE_LAYOUT).def $(RATE_LAYOUT).gds $(ECO_RATE_LAYOUT).def $(ECO_RATE_LAYOUT).gds

signoff: layouts layouts-rate
	@$(PYTHON) scripts/ci_steps.py --log build/signoff_steps --verdict \
	  --lane "signoff-base signoff-eco" \
	  --lane "signoff-rate signoff-eco-rate" \
	  --lane "$(OWN_CHECKS_BASE) $(OWN_CHECKS_ECO) $(OWN_CHECKS_RATE) $(OWN_CHECKS_ECO_RATE) $(VIEW_STEPS_RATE)"

signoff-1.0: layouts
	@$(PYTHON) scripts/ci_steps.py --log build/signoff_steps --verdict \
	  --lane "signoff-base signoff-eco" \
	  --lane "$(OWN_CHECKS_BASE) $(OWN_CHECKS_ECO) $(VIEW_STEPS)"

# The command on each revision
signoff-base: $(BASE_LAYOUT).def $(BASE_LAYOUT).gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_full

signoff-eco: $(ECO_LAYOUT).def $(ECO_LAYOUT).gds
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_eco

signoff-rate: $(RATE_LAYOUT).def $(RATE_LAYOUT).gds $(RATE_DESIGN) $(RATE_SYNTH_NETLIST)
	signoff run $(RATE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_rate

signoff-eco-rate: $(ECO_RATE_LAYOUT).def $(ECO_RATE_LAYOUT).gds $(RATE_DESIGN) $(RATE_SYNTH_NETLIST)
	signoff run $(ECO_RATE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_eco_rate

# Own checks, without the command
own-checks: layouts
	@$(PYTHON) scripts/ci_steps.py --log build/own_checks/steps --verdict --lane "$(OWN_CHECKS_BASE) $(OWN_CHECKS_ECO)"

own-checks-rate: layouts-rate
	@$(PYTHON) scripts/ci_steps.py --log build/own_checks/steps_rate --verdict --lane "$(OWN_CHECKS_RATE) $(OWN_CHECKS_ECO_RATE)"

# Base: reset in four states, scan flush, clock insertion and skew, pin order,
# SLVT share, utilisation, instance count, floorplan and scan targets
own-xcheck:
	$(MAKE) xcheck

own-scan-flush-base: $(BASE_LAYOUT).def
	$(MAKE) scan-flush SCAN_LAYOUT=$(BASE_LAYOUT).def SCAN_CHAINS=build/flow/scan_chains.txt

own-clock-check-base: $(BASE_LAYOUT).def
	$(MAKE) clock-check CLOCK_LAYOUT=$(BASE_LAYOUT).def CLOCK_SPEF_SS=$(BASE_LAYOUT).spef \
	  CLOCK_SPEF_FF=$(BASE_LAYOUT).spef CHECKS_WORK=$(CURDIR)/build/own_checks/base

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

# ECO revision: scan flush with the base's chains, clock insertion and skew, pin
# order against the base's, macros in the base's places, the revision's header
# budgets as the timer reads them, SLVT share, utilisation, instance count
own-scan-flush-eco: $(ECO_LAYOUT).def $(BASE_LAYOUT).def
	$(MAKE) scan-flush SCAN_LAYOUT=$(ECO_LAYOUT).def SCAN_CHAINS=build/flow/scan_chains.txt \
	  SCAN_BASE_LAYOUT=$(BASE_LAYOUT).def CHECKS_WORK=$(CURDIR)/build/own_checks/eco

own-clock-check-eco: $(ECO_LAYOUT).def
	$(MAKE) clock-check CLOCK_LAYOUT=$(ECO_LAYOUT).def CLOCK_SPEF_SS=$(ECO_LAYOUT).spef \
	  CLOCK_SPEF_FF=$(ECO_LAYOUT).spef CLOCK_SDC=$(CURDIR)/constraints/eco/pipit_ssm_eco_func.sdc \
	  CHECKS_WORK=$(CURDIR)/build/own_checks/eco

own-pin-order-eco: $(ECO_LAYOUT).def $(BASE_LAYOUT).def
	$(MAKE) pin-order PIN_BASE_DEF=$(BASE_LAYOUT).def PIN_ECO_DEF=$(ECO_LAYOUT).def CHECKS_WORK=$(CURDIR)/build/own_checks/eco

own-macros-eco: $(ECO_LAYOUT).def $(BASE_LAYOUT).def
	$(MAKE) macro-check MACRO_BASE_DEF=$(BASE_LAYOUT).def MACRO_ECO_DEF=$(ECO_LAYOUT).def

own-budgets-eco: $(ECO_LAYOUT).def
	$(MAKE) eco-sdc-check ECO_SDC_LAYOUT=$(ECO_LAYOUT).def

own-slvt-eco: $(ECO_LAYOUT).def
	$(PYTHON) scripts/slvt_share.py --max 32 $<

own-utilisation-eco: $(ECO_LAYOUT).def
	$(PYTHON) scripts/utilisation.py --max 70 $(PLATFORM_LEF_FLAGS) $<

own-instance-count-eco: $(ECO_LAYOUT).def
	$(PYTHON) scripts/instance_count.py --srams 23 --max 100000 $<

# Release 1.1, fixed base: reset in four states on the copy's RTL; scan flush
# against F4's chain list, with the chains compared flop by flop with F4's (the
# patch adds and removes no register, so the list of scan edits is empty);
# clock insertion and skew; header pin order; macros in F4's places; SLVT
# share, utilisation, instance count; floorplan and scan targets on the routed
# layout
own-xcheck-rate: $(RATE_SRC)/applied.stamp
	$(MAKE) xcheck XCHECK_DESIGN="$(RATE_SRC)/rtl/ssm_pkg.sv $(sort $(wildcard rtl/sram/*.sv)) \
	  $(filter-out $(RATE_SRC)/rtl/ssm_pkg.sv,$(sort $(RATE_RTL_FILES)))" CHECKS_WORK=$(CURDIR)/build/own_checks/rate

own-scan-flush-rate: $(RATE_LAYOUT).def $(BASE_LAYOUT).def
	$(MAKE) scan-flush SCAN_LAYOUT=$(RATE_LAYOUT).def SCAN_CHAINS=$(FLOW_BUILD)/scan_chains.txt \
	  SCAN_BASE_LAYOUT=$(BASE_LAYOUT).def CHECKS_WORK=$(CURDIR)/build/own_checks/rate

own-clock-check-rate: $(RATE_LAYOUT).def
	$(MAKE) clock-check CLOCK_LAYOUT=$(RATE_LAYOUT).def CLOCK_SPEF_SS=$(RATE_LAYOUT).spef \
	  CLOCK_SPEF_FF=$(RATE_LAYOUT).spef CHECKS_WORK=$(CURDIR)/build/own_checks/rate

own-pin-order-rate: $(RATE_LAYOUT).def
	$(MAKE) pin-order PIN_BASE_DEF=$(RATE_LAYOUT).def CHECKS_WORK=$(CURDIR)/build/own_checks/rate

own-macros-rate: $(RATE_LAYOUT).def $(BASE_LAYOUT).def
	$(MAKE) macro-check MACRO_BASE_DEF=$(BASE_LAYOUT).def MACRO_ECO_DEF=$(RATE_LAYOUT).def

own-slvt-rate: $(RATE_LAYOUT).def
	$(PYTHON) scripts/slvt_share.py --max 32 $<

own-utilisation-rate: $(RATE_LAYOUT).def
	$(PYTHON) scripts/utilisation.py --max 70 $(PLATFORM_LEF_FLAGS) $<

own-instance-count-rate: $(RATE_LAYOUT).def
	$(PYTHON) scripts/instance_count.py --srams 23 --max 100000 $<

own-floorplan-rate: $(RATE_LAYOUT).def $(RATE_SYNTH_NETLIST)
	$(PYTHON) scripts/check_floorplan.py --routed --def $(RATE_LAYOUT).def --netlist $(RATE_SYNTH_NETLIST) \
	  --chains $(FLOW_BUILD)/scan_chains.txt --setup $(FLOW_BLOCK)/setup.tcl

# Release 1.1, fixed ECO revision: as the ECO revision's checks, against the fixed base
own-scan-flush-eco-rate: $(ECO_RATE_LAYOUT).def $(RATE_LAYOUT).def
	$(MAKE) scan-flush SCAN_LAYOUT=$(ECO_RATE_LAYOUT).def SCAN_CHAINS=$(FLOW_BUILD)/scan_chains.txt \
	  SCAN_BASE_LAYOUT=$(RATE_LAYOUT).def CHECKS_WORK=$(CURDIR)/build/own_checks/eco_rate

own-clock-check-eco-rate: $(ECO_RATE_LAYOUT).def
	$(MAKE) clock-check CLOCK_LAYOUT=$(ECO_RATE_LAYOUT).def CLOCK_SPEF_SS=$(ECO_RATE_LAYOUT).spef \
	  CLOCK_SPEF_FF=$(ECO_RATE_LAYOUT).spef CLOCK_SDC=$(CURDIR)/constraints/eco/pipit_ssm_eco_func.sdc \
	  CHECKS_WORK=$(CURDIR)/build/own_checks/eco_rate

own-pin-order-eco-rate: $(ECO_RATE_LAYOUT).def $(RATE_LAYOUT).def
	$(MAKE) pin-order PIN_BASE_DEF=$(RATE_LAYOUT).def PIN_ECO_DEF=$(ECO_RATE_LAYOUT).def \
	  CHECKS_WORK=$(CURDIR)/build/own_checks/eco_rate

own-macros-eco-rate: $(ECO_RATE_LAYOUT).def $(RATE_LAYOUT).def
	$(MAKE) macro-check MACRO_BASE_DEF=$(RATE_LAYOUT).def MACRO_ECO_DEF=$(ECO_RATE_LAYOUT).def

own-budgets-eco-rate: $(ECO_RATE_LAYOUT).def
	$(MAKE) eco-sdc-check ECO_SDC_LAYOUT=$(ECO_RATE_LAYOUT).def CHECKS_WORK=$(CURDIR)/build/own_checks/eco_rate

own-slvt-eco-rate: $(ECO_RATE_LAYOUT).def
	$(PYTHON) scripts/slvt_share.py --max 32 $<

own-utilisation-eco-rate: $(ECO_RATE_LAYOUT).def
	$(PYTHON) scripts/utilisation.py --max 70 $(PLATFORM_LEF_FLAGS) $<

own-instance-count-eco-rate: $(ECO_RATE_LAYOUT).def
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
handoff-rate:
	$(MAKE) handoff HANDOFF_REVISION=rate
check-views-rate:
	$(MAKE) check-views HANDOFF_REVISION=rate
handoff-eco-rate:
	$(MAKE) handoff HANDOFF_REVISION=eco-rate
check-views-eco-rate:
	$(MAKE) check-views HANDOFF_REVISION=eco-rate
