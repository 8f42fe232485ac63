# Metal-only ECO on the spare cells of the routed layout

ECO_NAME ?= eco1
ECO_BASE ?= build/flow
ECO_DIR := build/$(ECO_NAME)
ECO_PATCH := eco/koshi_iex_$(ECO_NAME).patch
ECO_EDITS := eco/koshi_iex_$(ECO_NAME).edit
ECO_REGISTERS := eco/koshi_iex_$(ECO_NAME).registers
ECO_CONFIG := signoff/koshi_iex_$(ECO_NAME).toml
ECO_SRC := $(ECO_DIR)/src
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_FLOW := $(ECO_DIR)/flow
ECO_VIEWS := $(ECO_DIR)/views
ECO_SIGNOFF_OUT := build/signoff/koshi_iex_$(ECO_NAME)
ECO_SOURCES := design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/netlist/*.sv model/*.sv))

# the patched copy's RTL, read once the copy exists
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

# layout files that the views and checks of the patched layout take as made
ECO_IMPORTED := 3_place.def 6_final.odb 6_final.def 6_final.v 6_final.gds scan_chains.txt spare_cells.txt \
  reports/floorplan.rpt reports/ir_floorplan.rpt reports/VDD.vsrc reports/VSS.vsrc reports/bump_sources.toml
ECO_AS_MADE := $(foreach file,$(ECO_IMPORTED),-o $(ECO_FLOW)/$(file))
# Sub-makes leave these rules out, since a synthesis or flow folder of the
# ECO's gives their targets the names of its own.
ECO_SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ECO_RULES=0

ifneq ($(ECO_RULES),0)

.PHONY: eco eco-src eco-synth eco-layout eco-equiv eco-flow eco-views eco-checks eco-ir eco-force
eco-force:

# every step of the ECO, then the own checks and the IR reports, each run even
# when the other fails
eco: eco-views
	@status=0; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-ir || status=1; \
	exit $$status

eco-src: $(ECO_SRC)/design.json
eco-synth: $(ECO_DIR)/synth/koshi_iex.v
eco-layout: $(ECO_LAYOUT)/koshi_iex_eco.odb
eco-equiv: $(ECO_DIR)/eq/passed
eco-flow: $(ECO_FLOW)/imported

# copy the sources and apply the patch
$(ECO_DIR)/stamps/src.sha: $(ECO_SOURCES) $(ECO_PATCH) scripts/eco_sources.py flow-force
	$(call content_stamp,$(ECO_SOURCES) $(ECO_PATCH) scripts/eco_sources.py)
$(ECO_SRC)/design.json: $(ECO_DIR)/stamps/src.sha
	@$(PYTHON) scripts/eco_sources.py --patch $(ECO_PATCH) --out $(ECO_SRC) $(ECO_SOURCES)
	@touch $@

# synthesize the copy with the main line's script and settings
$(ECO_DIR)/synth/koshi_iex.v: $(ECO_SRC)/design.json eco-force
	@$(ECO_SUBMAKE) synth SYNTH_DIR=$(ECO_DIR)/synth "SYNTH_RTL=$(ECO_RTL)"

# move the spare pins by the edit list and route the touched nets
ECO_LAYOUT_INPUTS := $(ECO_BASE)/6_final.odb $(ECO_EDITS) tools/spare_eco.tcl tools/tools.mk $(FLOW_COMMON) \
  flow/settings/route.tcl flow/settings/finish.tcl flow/gds_merge.py
$(ECO_DIR)/stamps/layout.sha: $(ECO_LAYOUT_INPUTS) flow-force
	$(call content_stamp,$(ECO_LAYOUT_INPUTS))
$(ECO_LAYOUT)/koshi_iex_eco.odb $(ECO_LAYOUT)/koshi_iex_eco.def $(ECO_LAYOUT)/koshi_iex_eco.v \
    $(ECO_LAYOUT)/koshi_iex_eco.gds &: $(ECO_DIR)/stamps/layout.sha
	@$(ECO_SUBMAKE) spare-eco SPARE_ECO_DB=$(ECO_BASE)/6_final.odb SPARE_ECO_EDITS=$(ECO_EDITS) SPARE_ECO_OUT=$(ECO_LAYOUT)

# prove the patched layout's netlist equal to the patched RTL, with the
# patched synthesis as hints
ECO_EQUIV_INPUTS := $(ECO_LAYOUT)/koshi_iex_eco.v $(ECO_DIR)/synth/koshi_iex.v $(ECO_DIR)/stamps/src.sha $(ECO_REGISTERS) \
  $(EQUIV_FILES)
$(ECO_DIR)/stamps/equiv.sha: $(ECO_EQUIV_INPUTS) flow-force
	$(call content_stamp,$(ECO_EQUIV_INPUTS))
$(ECO_DIR)/eq/passed: $(ECO_DIR)/stamps/equiv.sha
	@rm -f $@
	@$(ECO_SUBMAKE) equiv EQ_NETLIST=$(ECO_LAYOUT)/koshi_iex_eco.v SYNTH_DIR=$(ECO_DIR)/synth "SYNTH_RTL=$(ECO_RTL)" \
	  EQ_DIR=$(ECO_DIR)/eq EQ_RENAME_FILE=$(ECO_REGISTERS)
	@touch $@

# the patched layout as a flow folder: its files, the chains traced through
# the stitched spare flop, the spares still unused, and the base's reports
ECO_FLOW_INPUTS := $(ECO_LAYOUT)/koshi_iex_eco.odb $(ECO_LAYOUT)/koshi_iex_eco.def $(ECO_LAYOUT)/koshi_iex_eco.v \
  $(ECO_LAYOUT)/koshi_iex_eco.gds $(ECO_BASE)/3_place.def $(ECO_BASE)/scan_chains.txt $(ECO_BASE)/spare_cells.txt \
  $(ECO_BASE)/reports/ir_floorplan.rpt scripts/scan_chains_traced.py scripts/eco_spare_list.py scripts/check_scan.py \
  scripts/check_netlist.py scripts/check_settings.py
$(ECO_DIR)/stamps/flow.sha: $(ECO_FLOW_INPUTS) flow-force
	$(call content_stamp,$(ECO_FLOW_INPUTS))
$(ECO_FLOW)/imported: $(ECO_DIR)/stamps/flow.sha $(CHECK_CELLS) $(ECO_DIR)/eq/passed
	@mkdir -p $(ECO_FLOW)/reports $(ECO_FLOW)/logs
	@for kind in odb def v gds; do \
	  cmp -s $(ECO_LAYOUT)/koshi_iex_eco.$$kind $(ECO_FLOW)/6_final.$$kind || cp $(ECO_LAYOUT)/koshi_iex_eco.$$kind $(ECO_FLOW)/6_final.$$kind; \
	done
	@for file in 3_place.def reports/floorplan.rpt reports/ir_floorplan.rpt reports/VDD.vsrc reports/VSS.vsrc \
	    reports/bump_sources.toml; do \
	  cmp -s $(ECO_BASE)/$$file $(ECO_FLOW)/$$file || cp $(ECO_BASE)/$$file $(ECO_FLOW)/$$file; \
	done
	@set -o pipefail; $(PYTHON) scripts/scan_chains_traced.py --netlist $(ECO_FLOW)/6_final.v --cells $(CHECKS_DIR)/cells \
	  --chains $(ECO_BASE)/scan_chains.txt --out $(ECO_FLOW)/scan_chains.txt.new | grep -E "added|written|ERROR"
	@cmp -s $(ECO_FLOW)/scan_chains.txt.new $(ECO_FLOW)/scan_chains.txt && rm $(ECO_FLOW)/scan_chains.txt.new \
	  || mv $(ECO_FLOW)/scan_chains.txt.new $(ECO_FLOW)/scan_chains.txt
	@set -o pipefail; $(PYTHON) scripts/eco_spare_list.py --netlist $(ECO_FLOW)/6_final.v --spares $(ECO_BASE)/spare_cells.txt \
	  --out $(ECO_FLOW)/spare_cells.txt.new | grep -E "left|ERROR"
	@cmp -s $(ECO_FLOW)/spare_cells.txt.new $(ECO_FLOW)/spare_cells.txt && rm $(ECO_FLOW)/spare_cells.txt.new \
	  || mv $(ECO_FLOW)/spare_cells.txt.new $(ECO_FLOW)/spare_cells.txt
	@touch $@

# hand-off views, clock report, target check and picture of the patched layout, with
# the spare reach of the spares still unused
eco-views: $(ECO_FLOW)/imported
	@$(ECO_SUBMAKE) $(ECO_AS_MADE) views clock-report check-targets-final final-picture FLOW_BUILD=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS)

# the project's own checks on the patched layout, with the patched bench sources
eco-checks: eco-views
	@$(ECO_SUBMAKE) check-own CHECK_RUN=$(ECO_NAME) CHECK_NETLIST=$(ECO_FLOW)/6_final.v CHECK_DEF=$(ECO_FLOW)/6_final.def \
	  CHECK_PARASITICS=$(ECO_VIEWS) CHECK_CHAINS=$(ECO_FLOW)/scan_chains.txt CHECK_BUMPS=$(ECO_FLOW)/reports/bump_sources.toml \
	  CHECK_SYNTH_NETLIST=$(ECO_DIR)/synth/koshi_iex.v CHECK_SOURCES=$(ECO_SRC)/

# IR reports of both modes: the functional one from the sign-off command's
# power and drop checks on the patched layout, the shift one from the own check
ECO_IR_SIGNOFF ?= $(ECO_DIR)/signoff_ir
.PHONY: eco-ir-reports
eco-ir: eco-views
	@$(SIGNOFF) run $(ECO_CONFIG) --only power,ir --out $(ECO_IR_SIGNOFF) -j 4
	@$(ECO_SUBMAKE) ir-reports SIGNOFF_OUT=$(ECO_IR_SIGNOFF) CHECK_RUN=$(ECO_NAME) VIEWS_DIR=$(ECO_VIEWS)
eco-ir-reports:
	@$(ECO_SUBMAKE) ir-reports SIGNOFF_OUT=$(ECO_IR_SIGNOFF) CHECK_RUN=$(ECO_NAME) VIEWS_DIR=$(ECO_VIEWS)

# each stop of the ECO stage on its bad input: the layout step on a routed
# result that a hook damages, the equivalence step on an edit list that
# changes the function
ECO_FAULTS := $(ECO_DIR)/faults
.PHONY: eco-faults eco-report-missing-fault eco-unrouted-fault eco-moved-fault eco-function-fault
eco-faults: eco-report-missing-fault eco-unrouted-fault eco-moved-fault eco-function-fault

define eco_hook_fault
	@scripts/check_expect_failure.sh $(ECO_FAULTS)/$(1).log '$(2)' -- \
	  $(ECO_SUBMAKE) spare-eco SPARE_ECO_DB=$(ECO_BASE)/6_final.odb SPARE_ECO_EDITS=$(ECO_EDITS) \
	  SPARE_ECO_OUT=$(ECO_FAULTS)/$(1) SPARE_ECO_HOOK=tests/eco/$(1).tcl
endef

eco-report-missing-fault: $(ECO_BASE)/6_final.odb
	$(call eco_hook_fault,no_violation_report,the router wrote no violation report)

eco-unrouted-fault: $(ECO_BASE)/6_final.odb
	$(call eco_hook_fault,unrouted_net,touched nets have no wire)

eco-moved-fault: $(ECO_BASE)/6_final.odb
	$(call eco_hook_fault,moved_cell,cells moved, changed or added)

eco-function-fault: $(ECO_DIR)/synth/koshi_iex.v $(ECO_BASE)/6_final.odb
	@mkdir -p $(ECO_FAULTS)
	@sed -f tests/eco/config_decode_swapped.sed $(ECO_EDITS) > $(ECO_FAULTS)/function.edit
	@if cmp -s $(ECO_EDITS) $(ECO_FAULTS)/function.edit; then echo "eco fault: the edit list was not changed"; exit 1; fi
	@$(ECO_SUBMAKE) spare-eco SPARE_ECO_DB=$(ECO_BASE)/6_final.odb SPARE_ECO_EDITS=$(ECO_FAULTS)/function.edit \
	  SPARE_ECO_OUT=$(ECO_FAULTS)/function > $(ECO_FAULTS)/function_layout.log 2>&1 \
	  || { tail -5 $(ECO_FAULTS)/function_layout.log; echo "eco fault: the changed edit list did not route"; exit 1; }
	@scripts/check_expect_failure.sh $(ECO_FAULTS)/function.log 'equiv: FAILED' -- \
	  $(ECO_SUBMAKE) equiv EQ_NETLIST=$(ECO_FAULTS)/function/koshi_iex_eco.v SYNTH_DIR=$(ECO_DIR)/synth \
	  "SYNTH_RTL=$(ECO_RTL)" EQ_DIR=$(ECO_FAULTS)/function_eq EQ_RENAME_FILE=$(ECO_REGISTERS)
	@grep -h "Verdict" $(ECO_FAULTS)/function.log | cut -c1-160

endif
