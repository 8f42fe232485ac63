# Metal-only ECO on the spare cells of the routed layout

ECO_NAME ?= eco2
ECO_BASE ?= $(FLOW_BUILD)
ECO_DIR ?= $(OUTLINE_BUILD)/$(ECO_NAME)
ECO_EDITS ?= eco/koshi_iex_$(ECO_NAME).edit
ECO_CONFIG ?= signoff/koshi_iex_$(ECO_NAME).toml
ECO_SRC := $(ECO_DIR)/src
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_FLOW := $(ECO_DIR)/flow
ECO_VIEWS := $(ECO_DIR)/views
ECO_SOURCES := design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/netlist/*.sv tests/netlist/*.sv model/*.sv))

# An ECO that keeps the function takes the main line's sources and synthesis
# as they are. One that changes it brings a patch of the sources, and a file
# that names each spare flop it uses after its register.
ECO_PATCH ?= $(wildcard eco/koshi_iex_$(ECO_NAME).patch)
ECO_REGISTERS ?= $(wildcard eco/koshi_iex_$(ECO_NAME).registers)
ifeq ($(ECO_PATCH),)
ECO_SYNTH_DIR := $(SYNTH_DIR)
ECO_RTL = $(SYNTH_RTL)
ECO_RTL_STAMP := $(wildcard design.json) $(SYNTH_RTL)
ECO_CHECK_SOURCES :=
else
ECO_SYNTH_DIR := $(ECO_DIR)/synth
# the patched copy's RTL, read once the copy exists
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')
ECO_RTL_STAMP := $(ECO_DIR)/stamps/src.sha
ECO_CHECK_SOURCES := $(ECO_SRC)/
endif
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/koshi_iex.v

# layout files that the views and checks of the patched layout take as made
ECO_IMPORTED := 3_place.def 6_final.odb 6_final.def 6_final.v 6_final.gds scan_chains.txt spare_cells.txt \
  reports/floorplan.rpt reports/ir_floorplan.rpt reports/VDD.vsrc reports/VSS.vsrc reports/bump_sources.toml
ECO_AS_MADE := $(foreach file,$(ECO_IMPORTED),-o $(ECO_FLOW)/$(file))
# Sub-makes leave these rules out, since a synthesis or flow folder of the
# ECO's gives their targets the names of its own.
ECO_SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ECO_RULES=0

# Every spare that an edit list names must be on the base layout's spare
# list: $(ECO_SPARES_LISTED) EDIT_LIST...
ECO_SPARES_LISTED = awk 'FNR == NR { if ($$1 ~ /^spare_/) { listed[$$1] = 1; spares++ } next } \
  { sub(/\#.*/, ""); for (i = 2; i <= NF; i++) if ($$i ~ /^spare_[0-9]+_/ && $$i !~ /^spare_[0-9]+_(high|low)$$/) { \
      names++; if (!($$i in listed)) { print "eco spares: " FILENAME " names " $$i ", which is not a spare of " ARGV[1]; missing++ } } } \
  END { if (!spares) { print "eco spares: no spares read from " ARGV[1]; exit 1 } \
    if (missing) exit 1; print "eco spares: " names " spare names of the edit lists found in " ARGV[1] }' \
  $(ECO_BASE)/spare_cells.txt

# Move the spare pins by an edit list on the base layout and route the
# touched nets: $(call eco_route,EDIT_LIST,OUT)
define eco_route
	@$(ECO_SUBMAKE) spare-eco SPARE_ECO_DB=$(ECO_BASE)/6_final.odb SPARE_ECO_EDITS=$(1) SPARE_ECO_OUT=$(2) > $(2).log 2>&1 \
	  || { tail -5 $(2).log; echo "eco: $(1) did not route"; exit 1; }
	@grep -E "edits|no cell moved" $(2).log
endef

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

eco-synth: $(ECO_SYNTH_NETLIST)
eco-layout: $(ECO_LAYOUT)/koshi_iex_eco.odb
eco-equiv: $(ECO_DIR)/eq/passed
eco-flow: $(ECO_FLOW)/imported

ifeq ($(ECO_PATCH),)
eco-src:
	@echo "eco: no patch, the ECO takes the main line's sources"
else
eco-src: $(ECO_SRC)/design.json

# copy the sources and apply the patch
$(ECO_DIR)/stamps/src.sha: $(ECO_SOURCES) $(ECO_PATCH) scripts/eco_sources.py flow-force
	$(call content_stamp,$(ECO_SOURCES) $(ECO_PATCH) scripts/eco_sources.py)
$(ECO_SRC)/design.json: $(ECO_DIR)/stamps/src.sha
	@$(PYTHON) scripts/eco_sources.py --patch $(ECO_PATCH) --out $(ECO_SRC) $(ECO_SOURCES)
	@touch $@

# synthesize the copy with the main line's script and settings
$(ECO_SYNTH_NETLIST): $(ECO_SRC)/design.json eco-force
	@$(ECO_SUBMAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) "SYNTH_RTL=$(ECO_RTL)"
endif

# move the spare pins by the edit list and route the touched nets
ECO_LAYOUT_INPUTS := $(ECO_BASE)/6_final.odb $(ECO_BASE)/spare_cells.txt $(ECO_EDITS) tools/spare_eco.tcl tools/tools.mk \
  $(FLOW_COMMON) flow/settings/route.tcl flow/settings/finish.tcl flow/gds_merge.py
$(ECO_DIR)/stamps/layout.sha: $(ECO_LAYOUT_INPUTS) flow-force
	$(call content_stamp,$(ECO_LAYOUT_INPUTS))
$(ECO_LAYOUT)/koshi_iex_eco.odb $(ECO_LAYOUT)/koshi_iex_eco.def $(ECO_LAYOUT)/koshi_iex_eco.v \
    $(ECO_LAYOUT)/koshi_iex_eco.gds &: $(ECO_DIR)/stamps/layout.sha
	@$(ECO_SPARES_LISTED) $(ECO_EDITS)
	@$(ECO_SUBMAKE) spare-eco SPARE_ECO_DB=$(ECO_BASE)/6_final.odb SPARE_ECO_EDITS=$(ECO_EDITS) SPARE_ECO_OUT=$(ECO_LAYOUT)

# prove the patched layout's netlist equal to the RTL, with the synthesis as
# hints
ECO_EQUIV_INPUTS := $(ECO_LAYOUT)/koshi_iex_eco.v $(ECO_SYNTH_NETLIST) $(ECO_RTL_STAMP) $(ECO_REGISTERS) $(EQUIV_FILES)
$(ECO_DIR)/stamps/equiv.sha: $(ECO_EQUIV_INPUTS) flow-force
	$(call content_stamp,$(ECO_EQUIV_INPUTS))
$(ECO_DIR)/eq/passed: $(ECO_DIR)/stamps/equiv.sha
	@rm -f $@
	@$(ECO_SUBMAKE) equiv EQ_NETLIST=$(ECO_LAYOUT)/koshi_iex_eco.v SYNTH_DIR=$(ECO_SYNTH_DIR) "SYNTH_RTL=$(ECO_RTL)" \
	  EQ_DIR=$(ECO_DIR)/eq EQ_RENAME_FILE=$(ECO_REGISTERS)
	@touch $@

# the patched layout as a flow folder: its files, the chains traced through
# any stitched spare flop, the spares still unused, and the base's reports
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
	@$(ECO_SUBMAKE) $(ECO_AS_MADE) views clock-report check-targets-final final-picture FLOW_BUILD=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS) \
	  CHECK_STAGES=$(ECO_BASE)

# the project's own checks on the patched layout, with the patched bench
# sources when there is a patch
eco-checks: eco-views
	@$(ECO_SUBMAKE) check-own CHECK_RUN=$(ECO_NAME) CHECK_NETLIST=$(ECO_FLOW)/6_final.v CHECK_DEF=$(ECO_FLOW)/6_final.def \
	  CHECK_PARASITICS=$(ECO_VIEWS) CHECK_CHAINS=$(ECO_FLOW)/scan_chains.txt CHECK_BUMPS=$(ECO_FLOW)/reports/bump_sources.toml \
	  CHECK_SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) CHECK_SOURCES=$(ECO_CHECK_SOURCES)

# IR reports of both modes: the functional one from the sign-off command's
# power and drop checks on the patched layout, the shift one from the own check
ECO_IR_SIGNOFF := $(ECO_DIR)/signoff_ir
eco-ir: eco-views
	@[ -f $(ECO_CONFIG) ] || { echo "eco: no sign-off configuration $(ECO_CONFIG) for the patched layout"; exit 1; }
	@$(SIGNOFF) run $(ECO_CONFIG) --only power,ir --out $(ECO_IR_SIGNOFF) -j 4
	@$(ECO_SUBMAKE) ir-reports SIGNOFF_OUT=$(ECO_IR_SIGNOFF) CHECK_RUN=$(ECO_NAME) VIEWS_DIR=$(ECO_VIEWS)

# Each stop of the stage on its bad input, on the base layout with the trial
# edit lists of tests/eco. The layout step runs on a routed result that a
# hook damages, the spare check on a list that names no spare of the layout.
# The equivalence step must first pass the pair of inverters, which keeps the
# function, so that the single inverter fails it for its own change and not
# for a netlist that never matched the RTL.
ECO_FAULTS ?= $(ECO_DIR)/faults
# each outline's trial edit lists, written from its own spares
ECO_TRIAL_DIR := tests/eco$(if $(filter b,$(OUTLINE)),/outline_b)
ECO_KEPT_EDITS := $(ECO_TRIAL_DIR)/spare_inverter_pair.edit
ECO_CHANGED_EDITS := $(ECO_TRIAL_DIR)/spare_inverter_single.edit
.PHONY: eco-faults eco-spares-fault eco-report-missing-fault eco-unrouted-fault eco-moved-fault eco-function-fault
.PHONY: eco-trial-edits
eco-faults: eco-spares-fault eco-report-missing-fault eco-unrouted-fault eco-moved-fault eco-function-fault

define eco_hook_fault
	@scripts/check_expect_failure.sh $(ECO_FAULTS)/$(1).log '$(2)' -- \
	  $(ECO_SUBMAKE) spare-eco SPARE_ECO_DB=$(ECO_BASE)/6_final.odb SPARE_ECO_EDITS=$(ECO_KEPT_EDITS) \
	  SPARE_ECO_OUT=$(ECO_FAULTS)/$(1) SPARE_ECO_HOOK=tests/eco/$(1).tcl
endef

eco-spares-fault: $(ECO_BASE)/spare_cells.txt
	@$(ECO_SPARES_LISTED) $(ECO_KEPT_EDITS) $(ECO_CHANGED_EDITS)
	@scripts/check_expect_failure.sh $(ECO_FAULTS)/missing_spare.log 'which is not a spare' -- \
	  $(ECO_SPARES_LISTED) tests/eco/missing_spare.edit

eco-report-missing-fault: $(ECO_BASE)/6_final.odb
	$(call eco_hook_fault,no_violation_report,the router wrote no violation report)

eco-unrouted-fault: $(ECO_BASE)/6_final.odb
	$(call eco_hook_fault,unrouted_net,touched nets have no wire)

eco-moved-fault: $(ECO_BASE)/6_final.odb
	$(call eco_hook_fault,moved_cell,cells moved, changed or added)

eco-function-fault: $(ECO_SYNTH_NETLIST) $(ECO_BASE)/6_final.odb
	@mkdir -p $(ECO_FAULTS)
	$(call eco_route,$(ECO_KEPT_EDITS),$(ECO_FAULTS)/kept)
	@$(ECO_SUBMAKE) equiv EQ_NETLIST=$(ECO_FAULTS)/kept/koshi_iex_eco.v SYNTH_DIR=$(ECO_SYNTH_DIR) "SYNTH_RTL=$(ECO_RTL)" \
	  EQ_DIR=$(ECO_FAULTS)/kept_eq > $(ECO_FAULTS)/kept_eq.log 2>&1 \
	  || { grep "^equiv:" $(ECO_FAULTS)/kept_eq.log; echo "eco fault: FAILED, $(ECO_KEPT_EDITS) keeps the function but was not proved equal"; exit 1; }
	@grep -h "Verdict" $(ECO_FAULTS)/kept_eq.log | cut -c1-160
	$(call eco_route,$(ECO_CHANGED_EDITS),$(ECO_FAULTS)/function)
	@scripts/check_expect_failure.sh $(ECO_FAULTS)/function_eq.log 'equiv: FAILED' -- \
	  $(ECO_SUBMAKE) equiv EQ_NETLIST=$(ECO_FAULTS)/function/koshi_iex_eco.v SYNTH_DIR=$(ECO_SYNTH_DIR) "SYNTH_RTL=$(ECO_RTL)" \
	  EQ_DIR=$(ECO_FAULTS)/function_eq
	@grep -h "Verdict" $(ECO_FAULTS)/function_eq.log | cut -c1-160

# Write the trial edit lists for the spares of the base layout, beside the
# island nearest a flop of ECO_TRIAL_FLOPS. Every new base layout needs them
# written again, since its net names are its own.
ECO_TRIAL_FLOPS ?= *u_lane.writeback_data*
ECO_TRIAL_OUT ?= $(ECO_TRIAL_DIR)
eco-trial-edits: $(ECO_BASE)/6_final.odb $(ECO_BASE)/spare_cells.txt
	@mkdir -p $(ECO_FAULTS) $(ECO_TRIAL_OUT)
	@ECO_TRIAL_DB=$(ECO_BASE)/6_final.odb ECO_TRIAL_SPARES=$(ECO_BASE)/spare_cells.txt ECO_TRIAL_FLOPS='$(ECO_TRIAL_FLOPS)' \
	  ECO_TRIAL_OUT=$(ECO_TRIAL_OUT) $(PNR) tests/eco/trial_edits.tcl > $(ECO_FAULTS)/trial_edits.log 2>&1 \
	  || { tail -10 $(ECO_FAULTS)/trial_edits.log; exit 1; }
	@grep -E "^trial edits:" $(ECO_FAULTS)/trial_edits.log
	@$(ECO_SPARES_LISTED) $(ECO_TRIAL_OUT)/spare_inverter_pair.edit $(ECO_TRIAL_OUT)/spare_inverter_single.edit

endif
