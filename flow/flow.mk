# Layout flow stages

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= build/synth/koshi_iex.v
FLOW_SDC ?= constraints/flow.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3
export FLOW_BUILD FLOW_NETLIST FLOW_SDC PLATFORM_DIR

FLOW_COMMON := flow/load.tcl flow/macros.tcl flow/settings/common.tcl
FLOORPLAN_INPUTS := $(FLOW_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/settings/floorplan.tcl
PDN_INPUTS := $(FLOW_BUILD)/1_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl flow/settings/pdn.tcl
IR_INPUTS := $(FLOW_BUILD)/2_pdn.odb $(FLOW_COMMON) flow/ir_floorplan.tcl flow/settings/ir.tcl
PLACE_INPUTS := $(FLOW_BUILD)/2_pdn.odb $(FLOW_SDC) $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/settings/place.tcl
PICTURE_INPUTS := $(FLOW_BUILD)/3_place.def flow/picture.tcl flow/settings/common.tcl
CHECK_INPUTS := $(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/scan_chains.txt flow/check_targets.py $(wildcard flow/settings/*.tcl)

# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new contents and never on new dates.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run one stage script with the router and keep its log.
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "stage $(1) started"
	@start=$$(date +%s); \
	if $(PNR) flow/$(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1; then \
	  echo "stage $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -20 $(FLOW_BUILD)/logs/$(1).log; echo "stage $(1) failed"; exit 1; \
	fi
endef

.PHONY: floorplan pdn ir-floorplan place place-picture check-targets layout-place flow-force

floorplan: $(FLOW_BUILD)/1_floorplan.odb
pdn: $(FLOW_BUILD)/2_pdn.odb
ir-floorplan: $(FLOW_BUILD)/reports/ir_floorplan.rpt
place: $(FLOW_BUILD)/3_place.odb
place-picture: $(FLOW_BUILD)/3_place.png
layout-place: place ir-floorplan place-picture check-targets

$(FLOW_BUILD)/stamps/floorplan.sha: $(FLOORPLAN_INPUTS) flow-force
	$(call content_stamp,$(FLOORPLAN_INPUTS))
$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/stamps/floorplan.sha
	$(call run_stage,1_floorplan,floorplan.tcl)

$(FLOW_BUILD)/stamps/pdn.sha: $(PDN_INPUTS) flow-force
	$(call content_stamp,$(PDN_INPUTS))
$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/stamps/pdn.sha
	$(call run_stage,2_pdn,pdn.tcl)

$(FLOW_BUILD)/stamps/ir_floorplan.sha: $(IR_INPUTS) flow-force
	$(call content_stamp,$(IR_INPUTS))
$(FLOW_BUILD)/reports/ir_floorplan.rpt: $(FLOW_BUILD)/stamps/ir_floorplan.sha
	$(call run_stage,ir_floorplan,ir_floorplan.tcl)
	@grep -E "worst drop|ir_drop_pct" $@

$(FLOW_BUILD)/stamps/place.sha: $(PLACE_INPUTS) flow-force
	$(call content_stamp,$(PLACE_INPUTS))
$(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/scan_chains.txt &: $(FLOW_BUILD)/stamps/place.sha
	$(call run_stage,3_place,place.tcl)
	@grep -E "^(wns|tns|worst slack)" $(FLOW_BUILD)/logs/3_place.log

$(FLOW_BUILD)/stamps/picture.sha: $(PICTURE_INPUTS) flow-force
	$(call content_stamp,$(PICTURE_INPUTS))
$(FLOW_BUILD)/3_place.png: $(FLOW_BUILD)/stamps/picture.sha
	@echo "picture of the placed layout"
	@PICTURE_DEF=$(FLOW_BUILD)/3_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1

check-targets: $(CHECK_INPUTS)
	$(PYTHON) flow/check_targets.py --def $(FLOW_BUILD)/3_place.def --chains $(FLOW_BUILD)/scan_chains.txt \
	  --floorplan-report $(FLOW_BUILD)/reports/floorplan.rpt --settings flow/settings

flow-force:
