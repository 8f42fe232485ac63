# Koshi-IEX build

.DEFAULT_GOAL := all
SHELL := /bin/bash
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/koshi_iex.toml

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

.PHONY: all bench mutants early ci ci-bench

all: synth layout-place

# testbench on the RTL, through the sign-off command
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

ci-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/ci

# constraints and taps on the placed layout, every mode and corner
early: $(FLOW_BUILD)/3_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_place.def --out build/signoff/early

# the checks that run on every landing
ci:
	scripts/run_checks.sh ci-bench synth layout-place equiv early
