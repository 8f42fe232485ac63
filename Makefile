# Koshi-IEX build

.DEFAULT_GOAL := all
SHELL := /bin/bash
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/koshi_iex.toml

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include flow/metal_eco.mk

.PHONY: all bench mutants early ci ci-bench eco-bench

all: synth layout-place

# testbench on the RTL, through the sign-off command
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

ci-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# constraints and taps on the placed layout, every mode and corner
early: $(FLOW_BUILD)/3_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_place.def --out build/signoff/early

# the patched copy of release 1.2: the patch applies and its bench passes
eco-bench: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench

# the checks that run on every landing
ci:
	scripts/run_checks.sh ci-bench eco-bench synth layout-place equiv early

.PHONY: layout slack signoff ir-reports python-deps python-deps-fault

# the whole layout, GDS and hand-off views
layout: finish final-picture ir-floorplan views clock-report check-targets-final

# setup, hold and electrical checks on the routed layout
slack: $(FLOW_BUILD)/6_final.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out build/signoff/slack -j 8

# the Python packages first, then every stage from the sources of release 1.1
# and of its ECO, release 1.2; for each layout the whole sign-off run, the
# project's own checks and the IR reports of both modes beside its views.
# The ECO's sign-off run goes beside the others, with its output printed
# once it ends.
ECO_SIGNOFF_LOG := build/signoff/koshi_iex_$(ECO_NAME).log
signoff: python-deps synth layout eco-views
	@mkdir -p $(dir $(ECO_SIGNOFF_LOG)); status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) -j 6 > $(ECO_SIGNOFF_LOG) 2>&1 & eco_run=$$!; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 6 || status=1; \
	$(MAKE) --no-print-directory check-own || status=1; \
	$(MAKE) --no-print-directory ir-reports || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	wait $$eco_run || status=1; \
	cat $(ECO_SIGNOFF_LOG); \
	$(MAKE) --no-print-directory eco-ir-reports ECO_IR_SIGNOFF=$(ECO_SIGNOFF_OUT) || status=1; \
	exit $$status

# the functional report from the sign-off run's IR check, the shift report
# from the project's shift IR check
SIGNOFF_OUT ?= build/signoff/koshi_iex
ir-reports:
	$(PYTHON) scripts/ir_reports.py --signoff $(SIGNOFF_OUT) --shift $(CHECK_RUN_DIR)/shift_ir \
	  --scan-log $(CHECK_RUN_DIR)/scan/sim.log --out $(VIEWS_DIR)/ir

# Python packages of the scripts, installed where missing; the fault run must
# fail on a package that cannot be installed
PYTHON_PACKAGES := scripts/python_packages.txt
python-deps:
	@scripts/python_deps.sh $(PYTHON) $(PYTHON_PACKAGES)

python-deps-fault:
	@if scripts/python_deps.sh $(PYTHON) tests/cases/python_package_missing.txt; then \
	  echo "python-deps: passed on a missing package"; exit 1; \
	else echo "python-deps: failed on the missing package, as it must"; fi
