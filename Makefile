# Koshi-IEX build

.DEFAULT_GOAL := all
SHELL := /bin/bash
SIGNOFF ?= signoff

# The outline that a make call builds: a, the main layout, in build/, or b in
# build/b/. Synthesis is shared; each outline has its own layout, views,
# checks and sign-off configuration.
OUTLINE ?= a
ifeq ($(OUTLINE),a)
OUTLINE_BUILD := build
SIGNOFF_CONFIG := signoff/koshi_iex.toml
else ifeq ($(OUTLINE),b)
OUTLINE_BUILD := build/b
SIGNOFF_CONFIG := signoff/koshi_iex_b.toml
else
$(error OUTLINE is a or b, not $(OUTLINE))
endif
SIGNOFF_NAME := $(basename $(notdir $(SIGNOFF_CONFIG)))
# the cell name of the outline's hand-off views
HANDOFF_CELL := $(if $(filter b,$(OUTLINE)),koshi_iex_b,koshi_iex)
FLOW_BUILD := $(OUTLINE_BUILD)/flow
VIEWS_DIR := $(OUTLINE_BUILD)/views
CHECKS_DIR := $(OUTLINE_BUILD)/checks
export OUTLINE

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/handoff.mk
include flow/metal_eco.mk

.PHONY: all bench mutants early ci ci-bench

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
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_place.def --out build/signoff/early$(if $(filter b,$(OUTLINE)),_b)

# the checks that run on every landing, outline B through its placement
ci:
	scripts/run_checks.sh ci-bench synth layout-place equiv early layout-place-b

.PHONY: layout-place-b
layout-place-b:
	$(MAKE) --no-print-directory OUTLINE=b layout-place

.PHONY: layout slack signoff signoff-run ir-reports python-deps python-deps-fault

# the whole layout, GDS and hand-off views
layout: finish final-picture ir-floorplan views check-lef-pins check-pin-order clock-report check-targets-final $(if $(filter b,$(OUTLINE)),handoff)

# setup, hold and electrical checks on the routed layout
slack: $(FLOW_BUILD)/6_final.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out build/signoff/slack$(if $(filter b,$(OUTLINE)),_b) -j 8

# The Python packages and synthesis, then each outline side by side: every
# stage from the sources, the whole sign-off run, the own checks, the IR
# reports and the macro activity of the power window, each run even when one
# before fails. Each outline's output goes to build/logs/signoff_OUTLINE.log.
# Each step is a sub-make, so that make -n lists it and runs none.
SIGNOFF_OUTLINES := a b
signoff: python-deps synth
	@mkdir -p build/logs; pids=""; \
	for outline in $(SIGNOFF_OUTLINES); do \
	  echo "signoff: outline $$outline, log in build/logs/signoff_$$outline.log"; \
	  $(MAKE) --no-print-directory OUTLINE=$$outline signoff-outline > build/logs/signoff_$$outline.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for outline in $(SIGNOFF_OUTLINES); do \
	  echo "=== outline $$outline"; \
	  grep -E "^(SIGNOFF|own checks|ir reports|macro activity|targets:)|stage .* failed|FAILED" build/logs/signoff_$$outline.log; \
	done; \
	exit $$status

# one outline, from its layout to its IR reports
.PHONY: signoff-outline
signoff-outline: layout
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory check-own || status=1; \
	$(MAKE) --no-print-directory ir-reports || status=1; \
	$(MAKE) --no-print-directory macro-activity || status=1; \
	exit $$status

signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 8

# the functional report from the sign-off run's IR check, the shift and
# capture reports from the project's own IR checks
SIGNOFF_OUT ?= build/signoff/$(SIGNOFF_NAME)
ir-reports:
	$(PYTHON) scripts/ir_reports.py --signoff $(SIGNOFF_OUT) --shift $(CHECK_RUN_DIR)/shift_ir \
	  --scan-log $(CHECK_RUN_DIR)/scan/sim.log --capture $(CHECK_RUN_DIR)/capture_ir \
	  --capture-log $(CHECK_RUN_DIR)/capture/sim.log --out $(VIEWS_DIR)/ir

# Python packages of the scripts, installed where missing; the fault run must
# fail on a package that cannot be installed
PYTHON_PACKAGES := scripts/python_packages.txt
python-deps:
	@scripts/python_deps.sh $(PYTHON) $(PYTHON_PACKAGES)

python-deps-fault:
	@if scripts/python_deps.sh $(PYTHON) tests/cases/python_package_missing.txt; then \
	  echo "python-deps: passed on a missing package"; exit 1; \
	else echo "python-deps: failed on the missing package, as it must"; fi
