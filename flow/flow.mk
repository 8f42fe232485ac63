# Layout flow stages

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= build/synth/koshi_iex.v
FLOW_SDC ?= constraints/flow.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3
VIEWS_DIR ?= build/views
SPARE_SETTINGS ?=
OUTLINE ?= a
OUTLINE_SETTINGS ?=
export FLOW_BUILD FLOW_NETLIST FLOW_SDC PLATFORM_DIR VIEW_CORNER VIEWS_DIR SPARE_SETTINGS OUTLINE OUTLINE_SETTINGS

FLOW_COMMON := flow/load.tcl flow/checks.tcl flow/macros.tcl flow/settings/common.tcl flow/outlines/$(OUTLINE).tcl $(OUTLINE_SETTINGS)
FLOORPLAN_INPUTS := $(FLOW_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/clock_mux.tcl flow/clocks.tcl flow/scan_swap.tcl \
  flow/settings/floorplan.tcl signoff/koshi_iex_pins.txt
PDN_INPUTS := $(FLOW_BUILD)/1_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl flow/settings/pdn.tcl
IR_INPUTS := $(FLOW_BUILD)/3_place.def $(FLOW_COMMON) flow/ir_floorplan.tcl flow/settings/ir.tcl
PLACE_INPUTS := $(FLOW_BUILD)/2_pdn.odb $(FLOW_SDC) $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/scan_ends.tcl flow/spares.tcl \
  flow/settings/place.tcl flow/settings/floorplan.tcl flow/settings/spares.tcl $(SPARE_SETTINGS)
PICTURE_INPUTS := $(FLOW_BUILD)/3_place.def flow/picture.tcl flow/settings/common.tcl flow/outlines/$(OUTLINE).tcl
CTS_INPUTS := $(FLOW_BUILD)/3_place.odb $(FLOW_SDC) $(FLOW_COMMON) flow/cts.tcl flow/clocks.tcl flow/settings/cts.tcl
ROUTE_INPUTS := $(FLOW_BUILD)/4_cts.odb $(FLOW_SDC) $(FLOW_COMMON) flow/route.tcl flow/settings/route.tcl $(ROUTE_REPAIR_HOOK)
ECO_INPUTS := $(FLOW_BUILD)/5_route.odb $(FLOW_SDC) constraints/shift.sdc constraints/capture.sdc $(FLOW_COMMON) flow/eco.tcl flow/settings/route.tcl flow/settings/eco.tcl \
  $(ECO_REPAIR_HOOK)
ECO_REPORT_INPUTS := $(FLOW_BUILD)/5_eco.odb $(FLOW_BUILD)/5_eco_flow.odb $(wildcard constraints/*.sdc) $(FLOW_COMMON) \
  flow/eco_report.tcl flow/settings/route.tcl flow/settings/eco.tcl
FINISH_INPUTS := $(FLOW_BUILD)/5_eco.odb $(FLOW_COMMON) flow/finish.tcl flow/gds_merge.py flow/settings/finish.tcl
ROUTED_PICTURE_INPUTS := $(FLOW_BUILD)/6_final.def flow/picture.tcl flow/settings/common.tcl flow/outlines/$(OUTLINE).tcl
VIEW_INPUTS := $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/scan_chains.txt \
  $(FLOW_COMMON) flow/views.tcl flow/abstract.tcl flow/settings/views.tcl $(wildcard constraints/*.sdc)
CLOCK_REPORT_INPUTS := $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/scan_chains.txt constraints/func.sdc constraints/shift.sdc \
  $(FLOW_COMMON) flow/clock_report.tcl flow/clocks.tcl flow/settings/clock_report.tcl flow/settings/cts.tcl flow/settings/views.tcl
CHECK_INPUTS := $(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/scan_chains.txt $(FLOW_BUILD)/spare_cells.txt flow/check_targets.py \
  scripts/check_settings.py scripts/hold_cells.py $(wildcard flow/settings/*.tcl) flow/outlines/$(OUTLINE).tcl
# stage layouts that the hold cells of the routed layout are traced through
CHECK_STAGES ?= $(FLOW_BUILD)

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
	if $(3) $(or $(4),$(PNR)) flow/$(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1; then \
	  echo "stage $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -20 $(FLOW_BUILD)/logs/$(1).log; echo "stage $(1) failed"; exit 1; \
	fi
endef

.PHONY: floorplan pdn ir-floorplan place place-picture check-targets check-targets-final layout-place cts route route-eco finish final-picture views view-corner clock-report flow-force
.PHONY: views-faults views-lef-fault views-model-fault
.PHONY: eco-report-fault clock-report-fault ir-floorplan-fault flow-faults

# the flow's own target checks, each on a bad setting
flow-faults: eco-report-fault clock-report-fault views-faults ir-floorplan-fault

# The floorplan IR stage must stop on a drop over a limit of 2%, in a
# folder of its own.
ir-floorplan-fault: $(FLOW_BUILD)/3_place.def
	@mkdir -p $(FLOW_BUILD)/reports/faults/ir
	@scripts/check_expect_failure.sh $(FLOW_BUILD)/logs/ir_floorplan_fault.log 'over the limit of 2.0%' -- \
	  env IR_LIMIT_PCT=2.0 IR_OUT=$(FLOW_BUILD)/reports/faults/ir $(OPENROAD) -no_splash -exit flow/ir_floorplan.tcl

# The clock report must fail on each target that the layout misses: a group
# skew of 5 ps, a mean insertion of 200 ps, a macro lead window of 60 to 65
# ps at SS, and 300 ps of hold at the macro inputs.
define clock_report_fault
	@if env $(2) CLOCK_REPORT_PATH=$(FLOW_BUILD)/reports/faults/clock_$(1).rpt CLOCK_CORNER=slow \
	    $(PNR) flow/clock_report.tcl > $(FLOW_BUILD)/logs/clock_report_fault_$(1).log 2>&1; then \
	  echo "clock report: passed with $(2)"; exit 1; \
	elif grep -q "$(3).*, missed" $(FLOW_BUILD)/logs/clock_report_fault_$(1).log; then \
	  grep -h "$(3).*, missed" $(FLOW_BUILD)/logs/clock_report_fault_$(1).log | head -2; \
	else tail -5 $(FLOW_BUILD)/logs/clock_report_fault_$(1).log; echo "clock report: failed for another reason"; exit 1; fi
endef

clock-report-fault: $(FLOW_BUILD)/reports/clock_slow.rpt
	@mkdir -p $(FLOW_BUILD)/reports/faults
	$(call clock_report_fault,group_skew,CLOCK_TARGET_GROUP_SKEW=5,scan group . skew)
	$(call clock_report_fault,insertion,CLOCK_TARGET_INSERTION=200,register clock insertion)
	$(call clock_report_fault,macro_lead,'MACRO_CLOCK_LEAD_WINDOW=slow {60 65} fast {15 65}',macro clock lead)
	$(call clock_report_fault,macro_hold,CLOCK_TARGET_MACRO_HOLD=300,macro input hold)

# The hold report must fail on a block margin that the layout does not keep.
eco-report-fault: $(FLOW_BUILD)/reports/eco_hold.rpt
	@mkdir -p $(FLOW_BUILD)/reports/faults
	@if BLOCK_HOLD_MARGIN=30 ECO_REPORT_PATH=$(FLOW_BUILD)/reports/faults/eco_hold.rpt REPORT_STAGE=5_eco REPORT_MODE=func \
	    $(PNR) flow/eco_report.tcl > $(FLOW_BUILD)/logs/eco_report_fault.log 2>&1; then \
	  echo "eco report: passed a block hold margin of 30 ps"; exit 1; \
	elif grep -q "under the block hold margin" $(FLOW_BUILD)/logs/eco_report_fault.log; then \
	  grep -h "under the block hold margin" $(FLOW_BUILD)/logs/eco_report_fault.log | head -1; \
	else tail -5 $(FLOW_BUILD)/logs/eco_report_fault.log; echo "eco report: failed for another reason"; exit 1; fi

floorplan: $(FLOW_BUILD)/1_floorplan.odb
pdn: $(FLOW_BUILD)/2_pdn.odb
ir-floorplan: $(FLOW_BUILD)/reports/ir_floorplan.rpt
place: $(FLOW_BUILD)/3_place.odb
place-picture: $(FLOW_BUILD)/3_place.png
layout-place: place ir-floorplan place-picture check-targets
cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_route.odb
route-eco: $(FLOW_BUILD)/5_eco.odb $(FLOW_BUILD)/reports/eco_hold.rpt
finish: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/reports/eco_hold.rpt
final-picture: $(FLOW_BUILD)/6_final.png
views: $(VIEWS_DIR)/reports/lef_check.rpt $(VIEWS_DIR)/reports/models.rpt $(VIEWS_DIR)/reports/integration_tables.rst
clock-report: $(FLOW_BUILD)/reports/clock_slow.rpt $(FLOW_BUILD)/reports/clock_fast.rpt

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
# The IR stage solves in OpenROAD, as the sign-off's IR check does, so
# that the two model the macros' current alike.
$(FLOW_BUILD)/reports/ir_floorplan.rpt: $(FLOW_BUILD)/stamps/ir_floorplan.sha
	$(call run_stage,ir_floorplan,ir_floorplan.tcl,,$(OPENROAD) -no_splash -exit)
	@grep -E "worst drop|ir_drop_pct" $@

$(FLOW_BUILD)/stamps/place.sha: $(PLACE_INPUTS) flow-force
	$(call content_stamp,$(PLACE_INPUTS))
$(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/scan_chains.txt $(FLOW_BUILD)/spare_cells.txt &: \
    $(FLOW_BUILD)/stamps/place.sha
	$(call run_stage,3_place,place.tcl)
	@grep -E "^(wns|tns|worst slack|spares: [0-9]|spares: farthest)" $(FLOW_BUILD)/logs/3_place.log

$(FLOW_BUILD)/stamps/cts.sha: $(CTS_INPUTS) flow-force
	$(call content_stamp,$(CTS_INPUTS))
$(FLOW_BUILD)/4_cts.odb $(FLOW_BUILD)/4_cts.def &: $(FLOW_BUILD)/stamps/cts.sha
	$(call run_stage,4_cts,cts.tcl)
	@grep -E "^(worst slack|tns|macro clock|port clock|group . at)" $(FLOW_BUILD)/logs/4_cts.log

$(FLOW_BUILD)/stamps/route.sha: $(ROUTE_INPUTS) flow-force
	$(call content_stamp,$(ROUTE_INPUTS))
$(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_route.def &: $(FLOW_BUILD)/stamps/route.sha
	$(call run_stage,5_route,route.tcl)
	@grep -E "^(worst slack|tns)|GRT-0096|DRT-.*violations" $(FLOW_BUILD)/logs/5_route.log | tail -12

$(FLOW_BUILD)/stamps/eco.sha: $(ECO_INPUTS) flow-force
	$(call content_stamp,$(ECO_INPUTS))
$(FLOW_BUILD)/5_eco.odb $(FLOW_BUILD)/5_eco.def &: $(FLOW_BUILD)/stamps/eco.sha
	$(call run_stage,5_eco_flow,eco.tcl,ECO_ROUND=5_eco_flow)
	$(call run_stage,5_eco_capture,eco.tcl,ECO_ROUND=5_eco_capture)
	$(call run_stage,5_eco,eco.tcl,ECO_ROUND=5_eco)
	@grep -hE "^eco:|DRT-.*violations" $(FLOW_BUILD)/logs/5_eco_flow.log $(FLOW_BUILD)/logs/5_eco_capture.log \
	  $(FLOW_BUILD)/logs/5_eco.log | tail -12

# The hold report times each database and mode in a session of its own.
$(FLOW_BUILD)/stamps/eco_report.sha: $(ECO_REPORT_INPUTS) flow-force
	$(call content_stamp,$(ECO_REPORT_INPUTS))
$(FLOW_BUILD)/reports/eco_hold.rpt: $(FLOW_BUILD)/stamps/eco_report.sha
	$(call run_stage,eco_report_flow_func,eco_report.tcl,REPORT_STAGE=5_eco_flow REPORT_MODE=func)
	$(call run_stage,eco_report_shift,eco_report.tcl,REPORT_STAGE=5_eco REPORT_MODE=shift)
	$(call run_stage,eco_report_capture,eco_report.tcl,REPORT_STAGE=5_eco REPORT_MODE=capture)
	$(call run_stage,eco_report_func,eco_report.tcl,REPORT_STAGE=5_eco REPORT_MODE=func)
	@sed -n '/^Functional timing/,/^Ends behind test-mode hold cells: end/p' $@ | head -n -1

$(FLOW_BUILD)/stamps/finish.sha: $(FINISH_INPUTS) flow-force
	$(call content_stamp,$(FINISH_INPUTS))
$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.gds &: $(FLOW_BUILD)/stamps/finish.sha
	$(call run_stage,6_final,finish.tcl)
	@grep -E "^gds:" $(FLOW_BUILD)/logs/6_final.log

$(FLOW_BUILD)/stamps/final_picture.sha: $(ROUTED_PICTURE_INPUTS) flow-force
	$(call content_stamp,$(ROUTED_PICTURE_INPUTS))
$(FLOW_BUILD)/6_final.png: $(FLOW_BUILD)/stamps/final_picture.sha
	@echo "picture of the routed layout"
	@PICTURE_DEF=$(FLOW_BUILD)/6_final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/logs/final_picture.log 2>&1

# Each corner's clock report comes from a session of its own.
$(FLOW_BUILD)/stamps/clock_report.sha: $(CLOCK_REPORT_INPUTS) flow-force
	$(call content_stamp,$(CLOCK_REPORT_INPUTS))
$(FLOW_BUILD)/reports/clock_%.rpt: $(FLOW_BUILD)/stamps/clock_report.sha
	$(call run_stage,clock_report_$*,clock_report.tcl,CLOCK_CORNER=$*)
	@grep -E "^(clock|scan group)|pins, .* mean" $@

# Each corner's views come from a session of its own, so that no corner's
# delays leak into another's model.
$(VIEWS_DIR)/stamps/views.sha: $(VIEW_INPUTS) flow-force
	$(call content_stamp,$(VIEW_INPUTS))
$(VIEWS_DIR)/koshi_iex_%.lib: $(VIEWS_DIR)/stamps/views.sha
	@$(MAKE) --no-print-directory view-corner VIEW_CORNER=$*
view-corner:
	$(call run_stage,views_$(VIEW_CORNER),views.tcl)
	@grep -E "^views:" $(FLOW_BUILD)/logs/views_$(VIEW_CORNER).log

# abstract, scan definition and copies of the layout, netlist and constraints
$(VIEWS_DIR)/koshi_iex.lef $(VIEWS_DIR)/koshi_iex_scan.txt &: $(VIEWS_DIR)/stamps/views.sha
	$(call run_stage,abstract,abstract.tcl)
	@grep -E "^(abstract|scan):" $(FLOW_BUILD)/logs/abstract.log

# check the abstract against the layout
$(VIEWS_DIR)/reports/lef_check.rpt: $(VIEWS_DIR)/koshi_iex.lef $(FLOW_BUILD)/6_final.def scripts/check_lef.py
	@mkdir -p $(@D)
	@set -o pipefail; $(PYTHON) scripts/check_lef.py --lef $< --def $(FLOW_BUILD)/6_final.def | tee $@.new
	@mv $@.new $@

# Time the ports flat and through each corner's model, and hold every port
# slack of the model to the flat one within the tolerance.
VIEW_CORNERS := slow fast
VIEW_MODEL_TOLERANCE := 3
VIEW_TIMING_DIR := $(VIEWS_DIR)/reports/timing
define port_timing
	@echo "models: $(2) port timing at the $(1) corner"
	@mkdir -p $(VIEW_TIMING_DIR)
	@TIMING_CORNER=$(1) TIMING_KIND=$(2) TIMING_MODEL=$(3) TIMING_OUT=$(4) \
	  $(PNR) scripts/port_timing.tcl > $(basename $(4)).log 2>&1 || { tail -5 $(basename $(4)).log; exit 1; }
endef

$(VIEWS_DIR)/reports/models.rpt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/koshi_iex_$(corner).lib) \
    scripts/port_timing.tcl scripts/compare_models.py
	$(call port_timing,slow,flat,,$(VIEW_TIMING_DIR)/flat_slow.tsv)
	$(call port_timing,slow,model,$(VIEWS_DIR)/koshi_iex_slow.lib,$(VIEW_TIMING_DIR)/model_slow.tsv)
	$(call port_timing,fast,flat,,$(VIEW_TIMING_DIR)/flat_fast.tsv)
	$(call port_timing,fast,model,$(VIEWS_DIR)/koshi_iex_fast.lib,$(VIEW_TIMING_DIR)/model_fast.tsv)
	@$(PYTHON) scripts/compare_models.py --tolerance $(VIEW_MODEL_TOLERANCE) --report $@.new \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(VIEW_TIMING_DIR)/flat_$(corner).tsv $(VIEW_TIMING_DIR)/model_$(corner).tsv)
	@mv $@.new $@

# Time the ports flat in capture as well, for scan_en at the block pin.
$(VIEW_TIMING_DIR)/capture_%.tsv: $(VIEWS_DIR)/koshi_iex_%.lib scripts/port_timing.tcl
	@echo "models: flat port timing in capture at the $* corner"
	@mkdir -p $(@D)
	@TIMING_CORNER=$* TIMING_KIND=flat TIMING_SDC=$(VIEWS_DIR)/capture.sdc TIMING_OUT=$@ \
	  $(PNR) scripts/port_timing.tcl > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }

# Tabulate ports, bands, bumps and port register clocks for the integration
# notes, with the bumps that the floorplan IR stage writes. The stage is a
# prerequisite, since the bump files are only known once it has run.
VIEW_BUMPS := $(foreach net,VDD VSS,--bumps $(net) $(FLOW_BUILD)/reports/$(net).vsrc)
$(VIEWS_DIR)/reports/integration_tables.rst: $(VIEWS_DIR)/reports/models.rpt $(VIEWS_DIR)/koshi_iex.lef \
    scripts/integration_tables.py $(FLOW_BUILD)/reports/ir_floorplan.rpt \
    $(foreach corner,$(VIEW_CORNERS),$(VIEW_TIMING_DIR)/capture_$(corner).tsv)
	@$(PYTHON) scripts/integration_tables.py --lef $(VIEWS_DIR)/koshi_iex.lef --def $(FLOW_BUILD)/6_final.def $(VIEW_BUMPS) \
	  $(foreach corner,$(VIEW_CORNERS),--timing $(corner) $(VIEW_TIMING_DIR)/flat_$(corner).tsv) \
	  $(foreach corner,$(VIEW_CORNERS),--scan-enable $(corner) $(VIEW_TIMING_DIR)/capture_$(corner).tsv) > $@.new
	@mv $@.new $@
	@echo "views: integration tables in $@"

# each view check on its bad input
VIEW_FAULTS := $(VIEWS_DIR)/faults

views-faults: views-lef-fault views-model-fault

views-lef-fault: $(VIEWS_DIR)/koshi_iex.lef
	@mkdir -p $(VIEW_FAULTS)
	@$(PYTHON) tests/cases/lef_band_closed.py $< $(VIEW_FAULTS)/koshi_iex.lef
	@scripts/check_expect_failure.sh $(VIEW_FAULTS)/lef_check.log 'obstructions over the band' -- \
	  $(PYTHON) scripts/check_lef.py --lef $(VIEW_FAULTS)/koshi_iex.lef --def $(FLOW_BUILD)/6_final.def

views-model-fault: $(VIEWS_DIR)/reports/models.rpt
	@mkdir -p $(VIEW_FAULTS)
	@$(PYTHON) tests/cases/model_setup_doctored.py $(VIEWS_DIR)/koshi_iex_slow.lib $(VIEW_FAULTS)/koshi_iex_slow.lib
	$(call port_timing,slow,model,$(VIEW_FAULTS)/koshi_iex_slow.lib,$(VIEW_FAULTS)/model_slow.tsv)
	@scripts/check_expect_failure.sh $(VIEW_FAULTS)/models.log 'over the .* ps tolerance' -- \
	  $(PYTHON) scripts/compare_models.py --tolerance $(VIEW_MODEL_TOLERANCE) --report $(VIEW_FAULTS)/models.rpt \
	  --corner slow $(VIEW_TIMING_DIR)/flat_slow.tsv $(VIEW_FAULTS)/model_slow.tsv

$(FLOW_BUILD)/stamps/picture.sha: $(PICTURE_INPUTS) flow-force
	$(call content_stamp,$(PICTURE_INPUTS))
$(FLOW_BUILD)/3_place.png: $(FLOW_BUILD)/stamps/picture.sha
	@echo "picture of the placed layout"
	@PICTURE_DEF=$(FLOW_BUILD)/3_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1

# The spare islands and the chains again on the routed layout, which is the
# one that an ECO starts from.
check-targets-final: $(FLOW_BUILD)/6_final.def $(CHECK_INPUTS)
	$(PYTHON) flow/check_targets.py --final --def $(FLOW_BUILD)/6_final.def --chains $(FLOW_BUILD)/scan_chains.txt \
	  --floorplan-report $(FLOW_BUILD)/reports/floorplan.rpt --settings flow/settings --outline flow/outlines/$(OUTLINE).tcl --spares $(FLOW_BUILD)/spare_cells.txt \
	  --stages $(CHECK_STAGES) > $(FLOW_BUILD)/reports/targets_final.rpt || { grep -v "^ok" $(FLOW_BUILD)/reports/targets_final.rpt; exit 1; }
	@grep -E "spare|island|passed" $(FLOW_BUILD)/reports/targets_final.rpt

check-targets: $(CHECK_INPUTS)
	$(PYTHON) flow/check_targets.py --def $(FLOW_BUILD)/3_place.def --chains $(FLOW_BUILD)/scan_chains.txt \
	  --floorplan-report $(FLOW_BUILD)/reports/floorplan.rpt --settings flow/settings --outline flow/outlines/$(OUTLINE).tcl --spares $(FLOW_BUILD)/spare_cells.txt

flow-force:
