# Hand-off views under the outline's cell name

HANDOFF_CELL ?= koshi_iex
HANDOFF_DIR ?= $(VIEWS_DIR)/handoff
HANDOFF_FAULTS := $(CHECKS_DIR)/faults/handoff
HANDOFF_COMPARE = $(PYTHON) scripts/handoff_compare.py --views $(VIEWS_DIR) --cell $(HANDOFF_CELL) --handoff

.PHONY: handoff handoff-check handoff-fault

# The views are read as they stand. make views writes them, and these
# targets never rebuild them, so that VIEWS_DIR can point at a copy.
handoff:
	@$(PYTHON) scripts/handoff_views.py --views $(VIEWS_DIR) --cell $(HANDOFF_CELL) --out $(HANDOFF_DIR)
	@$(HANDOFF_COMPARE) $(HANDOFF_DIR)

handoff-check:
	@$(HANDOFF_COMPARE) $(HANDOFF_DIR)

# one timing value of the slow model, then one wire of the layout, changed
# in a copy of the hand-off set that make handoff wrote
handoff-fault:
	@$(PYTHON) tests/cases/handoff_view_changed.py $(HANDOFF_DIR) $(HANDOFF_CELL) $(HANDOFF_FAULTS)/liberty liberty
	@scripts/check_expect_failure.sh $(HANDOFF_FAULTS)/liberty.log '$(HANDOFF_CELL)_slow\.lib: FAILED, differs beyond the name' -- \
	  $(HANDOFF_COMPARE) $(HANDOFF_FAULTS)/liberty
	@$(PYTHON) tests/cases/handoff_view_changed.py $(HANDOFF_DIR) $(HANDOFF_CELL) $(HANDOFF_FAULTS)/gds gds
	@scripts/check_expect_failure.sh $(HANDOFF_FAULTS)/gds.log '$(HANDOFF_CELL)\.gds: FAILED, [0-9]+ layout differences' -- \
	  $(HANDOFF_COMPARE) $(HANDOFF_FAULTS)/gds
