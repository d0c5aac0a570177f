# Project checks beside sign-off

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_PYTHON ?= python3
CHECKS_WORK ?= $(CHECKS_ROOT)/build/own_checks
CHECKS_FLOW ?= $(CHECKS_ROOT)/build/flow

# Inputs, each of which may be given on the command line
# The layouts default to the flow's latest stage, and to its latest stage
# after clock tree synthesis for the clock check.
XCHECK_SEEDS ?= 1 2 3
# Design sources of the reset check in compile order; empty for the RTL under rtl/
XCHECK_DESIGN ?=
SCAN_LAYOUT ?= $(or $(CHECKS_ECO_DEF),$(lastword $(sort $(wildcard $(CHECKS_FLOW)/[0-9]_*.def))))
SCAN_NETLIST ?=
SCAN_CHAINS ?= $(CHECKS_FLOW)/scan_chains.txt
CLOCK_LAYOUT ?= $(lastword $(sort $(wildcard $(CHECKS_FLOW)/[0-9]_cts.def $(CHECKS_FLOW)/[0-9]_route.def $(CHECKS_FLOW)/[0-9]_final.def)))
CLOCK_SDC ?= $(CHECKS_ROOT)/constraints/pipit_ssm_func.sdc
CLOCK_SPEF_SS ?=
CLOCK_SPEF_FF ?=

# The revision's checks compare its layout with the base's
# CHECKS_BASE_DEF is the base's routed DEF and CHECKS_ECO_DEF the revision's.
# Given CHECKS_ECO_DEF, the pin order check compares the two, and the scan flush
# runs on the revision with its chains traced against the base's. Each check's
# own variables below may name other layouts.
CHECKS_BASE_DEF ?= $(CHECKS_FLOW)/6_final.def
CHECKS_ECO_DEF ?=
PIN_BASE_DEF ?= $(if $(CHECKS_ECO_DEF),$(CHECKS_BASE_DEF),$(SCAN_LAYOUT))
PIN_ECO_DEF ?= $(CHECKS_ECO_DEF)
# Header pins keep within the core's span along their edge, off the corners;
# PIN_CORNER_CLEARANCE (um from each die corner) replaces that limit.
PIN_CORNER_CLEARANCE ?=
SCAN_BASE_LAYOUT ?= $(if $(CHECKS_ECO_DEF),$(CHECKS_BASE_DEF))
MACRO_BASE_DEF ?= $(CHECKS_BASE_DEF)
MACRO_ECO_DEF ?= $(CHECKS_ECO_DEF)

# The revision's SDC of each mode, read on a layout with its clock tree: the
# revision's, or else the base's
ECO_SDC_FUNC ?= $(CHECKS_ROOT)/constraints/eco/pipit_ssm_eco_func.sdc
ECO_SDC_SHIFT ?= $(CHECKS_ROOT)/constraints/eco/pipit_ssm_eco_shift.sdc
ECO_SDC_LAYOUT ?= $(or $(CHECKS_ECO_DEF),$(CHECKS_BASE_DEF))

.PHONY: xcheck scan-flush clock-check pin-order macro-check eco-sdc-check selftest-checks

# Simulate reset in four states
xcheck:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/xcheck.py --seeds $(XCHECK_SEEDS) --work $(CHECKS_WORK)/xcheck \
	  $(if $(XCHECK_DESIGN),--design $(XCHECK_DESIGN))

# Trace and shift through every scan chain of the netlist, or of the layout's
# netlist, against the chain list and, given SCAN_BASE_LAYOUT, the base's chains
scan-flush:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_flush.py \
	  $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST),--layout $(or $(SCAN_LAYOUT),no-layout-in-$(CHECKS_FLOW))) \
	  $(if $(SCAN_BASE_LAYOUT),--base-layout $(SCAN_BASE_LAYOUT)) \
	  --chains $(SCAN_CHAINS) --expect-chains 16 --work $(CHECKS_WORK)/scan_flush

# Measure clock insertion delay and skew at SS and FF
clock-check:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/clock_check.py --layout $(or $(CLOCK_LAYOUT),no-clock-tree-layout-in-$(CHECKS_FLOW)) \
	  --sdc $(CLOCK_SDC) $(if $(CLOCK_SPEF_SS),--spef-ss $(CLOCK_SPEF_SS)) $(if $(CLOCK_SPEF_FF),--spef-ff $(CLOCK_SPEF_FF)) \
	  --work $(CHECKS_WORK)/clock_check

# Check and write the header pin order, and the revision's pins against the base's
pin-order:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/pin_order.py --base $(or $(PIN_BASE_DEF),no-layout-in-$(CHECKS_FLOW)) \
	  $(if $(PIN_ECO_DEF),--eco $(PIN_ECO_DEF)) $(if $(PIN_CORNER_CLEARANCE),--corner-clearance $(PIN_CORNER_CLEARANCE)) \
	  --output-dir $(CHECKS_WORK)/pin_order

# Compare the revision's macro placement with the base's
macro-check:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/macro_check.py --base $(MACRO_BASE_DEF) \
	  --eco $(or $(MACRO_ECO_DEF),no-revision-layout-given) --expect 23

# Hold the revision's header budgets to 612 ps out and 590 ps in, in both modes
eco-sdc-check:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/eco_sdc_check.py --layout $(ECO_SDC_LAYOUT) \
	  --sdc func=$(ECO_SDC_FUNC) --sdc shift=$(ECO_SDC_SHIFT) --work $(CHECKS_WORK)/eco_sdc_check

# Show each check failing on its bad input and passing on a good one
selftest-checks:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/selftest_checks.py
