# Synthesis and equivalence targets

FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# sources as the design lists them
SYNTH_RTL := $(shell if [ -f design.json ]; then \
    python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
  else echo rtl/koshi_pkg.sv $$(ls rtl/*.sv | grep -v koshi_pkg.sv); fi)

# synthesis
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/koshi_iex.v
SYNTH_SDC := constraints/flow.sdc
SYNTH_THREADS ?= 8
SYNTH_DEPTH ?=

# slow corner, three thresholds, macro last
SYNTH_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib

.PHONY: synth equiv

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_RTL) $(SYNTH_SDC) tools/synth.tcl $(wildcard design.json)
	@echo "synth: gatesyn on $(words $(SYNTH_RTL)) sources, log in $(SYNTH_DIR)/synth.log"
	@mkdir -p $(SYNTH_DIR)
	@rm -rf $(SYNTH_DIR)/stages
	@set -o pipefail; gatesyn tools/synth.tcl out=$(SYNTH_DIR) sdc=$(SYNTH_SDC) "rtl=$(SYNTH_RTL)" \
	  stages=$(SYNTH_DIR)/stages threads=$(SYNTH_THREADS) $(if $(SYNTH_DEPTH),depth=$(SYNTH_DEPTH)) \
	  2>&1 | tee $(SYNTH_DIR)/synth.log | grep -E '^synth:|^ERROR|FLOW-04[012]'
	@cat $(SYNTH_DIR)/counts.rpt

# equivalence of a netlist with the RTL
EQ_NETLIST ?= $(firstword $(wildcard $(FLOW_BUILD)/3_place.v) $(SYNTH_NETLIST))
EQ_DIR ?= $(OUTLINE_BUILD)/eq
# files of the equivalence step, for the stamps of the stages that run it
EQUIV_FILES := $(wildcard tools/eqcheck/*) tools/tools.mk
# lines CELL NAME that name an ECO's spare flops after their registers
EQ_RENAME_FILE ?=
EQ_DROPPED_CELLS := TAPCELL* FILLER* DECAP*

equiv: $(EQ_NETLIST)
	@echo "equiv: $(EQ_NETLIST) against the RTL"
	@set -e; real=$$(realpath -m $(EQ_DIR)); rm -rf $$real/in; mkdir -p $$real/in; \
	echo "equiv: reference in $$real/in/ref.v"; \
	gatesyn ref --top koshi_iex $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  $(if $(SYNTH_DEPTH),-G DEPTH=$(SYNTH_DEPTH)) --findings $$real/in/ref.found \
	  -o $$real/in/ref.v $(SYNTH_RTL) > $$real/ref.log 2>&1 || { tail -5 $$real/ref.log; exit 1; }; \
	python3 tools/eqcheck/netlist_copy.py $(EQ_NETLIST) $$real/in/net.v --top koshi_iex \
	  --remove-port scan_out $(foreach cell,$(EQ_DROPPED_CELLS),--drop-cells '$(cell)') \
	  $(if $(EQ_RENAME_FILE),--rename-file $(EQ_RENAME_FILE)); \
	golden_x=free; if grep -qE '^(x|undriven|full_case|parallel_case) ' $$real/in/ref.found; then golden_x=dont_care; fi; \
	libraries=$$(printf "'%s', " $(SYNTH_LIBS)); libraries="[$${libraries%, }]"; \
	sed -e "s|@LIBRARIES@|$$libraries|" -e "s|@GOLDEN_X@|$$golden_x|" tools/eqcheck/job.yaml > $$real/job.yaml; \
	if [ -d $(SYNTH_DIR)/stages ]; then cp -r $(SYNTH_DIR)/stages $$real/in/stages; \
	else sed -i '/^hints:/d' $$real/job.yaml; echo "equiv: no synthesis stages, running without hints"; fi; \
	echo "equiv: eqcheck in $$real, golden_x $$golden_x"; \
	cd $$real; set +e; eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	grep -E 'Verdict|difference' run.log | sed 's/^.*\[eqcheck\] /equiv: /'; \
	if [ $$status -ne 0 ]; then echo "equiv: FAILED, eqcheck exit $$status, see $$real/run.log"; exit 1; fi; \
	echo "equiv: passed"

# layout stages and pictures
PNR ?= laypnr -threads 8 -no_splash -exit
OPENROAD ?= openroad

# the router's own options for the ECO's repair steps, and its trials for
# the repair rounds on global routes
ECO_REPAIR_HOOK ?= tools/eco_repair.tcl
ROUTE_REPAIR_HOOK ?= tools/route_repair.tcl
export ECO_REPAIR_HOOK ROUTE_REPAIR_HOOK

# Metal-only ECO on the spare cells of a routed layout, from an edit list:
# make spare-eco SPARE_ECO_EDITS=FILE
SPARE_ECO_DB ?= $(FLOW_BUILD)/6_final.odb
SPARE_ECO_EDITS ?=
SPARE_ECO_OUT ?= build/spare_eco
# a script that damages the routed result, for the stage's fault runs
SPARE_ECO_HOOK ?=
.PHONY: spare-eco
spare-eco:
	@[ -n "$(SPARE_ECO_EDITS)" ] || { echo "spare eco: SPARE_ECO_EDITS names no edit list"; exit 1; }
	@mkdir -p $(SPARE_ECO_OUT)
	@echo "spare eco: $(SPARE_ECO_EDITS) on $(SPARE_ECO_DB), log in $(SPARE_ECO_OUT)/eco.log"
	@SPARE_ECO_DB=$(SPARE_ECO_DB) SPARE_ECO_EDITS=$(SPARE_ECO_EDITS) SPARE_ECO_OUT=$(SPARE_ECO_OUT) SPARE_ECO_HOOK=$(SPARE_ECO_HOOK) \
	  $(PNR) tools/spare_eco.tcl > $(SPARE_ECO_OUT)/eco.log 2>&1 || { tail -20 $(SPARE_ECO_OUT)/eco.log; exit 1; }
	@grep -E "^spare eco:" $(SPARE_ECO_OUT)/eco.log

# netlist simulation for the project's own checks, four states from unknown:
# $(call NETLIST_SIM,TOP,FILE_LIST,PLUSARGS)
NETLIST_SIM = poppy sim -nospecify --threads 4 --build-threads 4 -f $(2) --top $(1) $(3)

# the same with every macro's words drawn from a random start state:
# $(call NETLIST_SIM_RANDOM_MACROS,TOP,FILE_LIST,PLUSARGS,SEED)
NETLIST_SIM_RANDOM_MACROS = $(NETLIST_SIM) --two-state=random:$(4) --two-state-module fakeregfile_64x64

# the same with routed delays, from one or more SDF files applied in turn, writing every timing
# check violation to a report: $(call NETLIST_SIM_TIMED,TOP,FILE_LIST,PLUSARGS,min|max,SDF_FILES,REPORT)
NETLIST_SIM_TIMED = poppy sim --threads 4 --build-threads 4 -f $(2) --top $(1) \
  $(foreach sdf,$(5),-sdf $(4):$(1).dut=$(sdf)) -tchk_report $(6) $(3)

# succeeds when the log shows every cell, path, wire and check of each SDF file applied:
# $(call NETLIST_SIM_ANNOTATED,LOG)
NETLIST_SIM_ANNOTATED = ( grep -q '^\[sdf\] ' $(1) && ! grep '^\[sdf\] ' $(1) | grep -qvE '^\[sdf\] .* cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\); INTERCONNECT/PORT [0-9]+ \([0-9]+ applied, 0 unresolved\); TIMINGCHECK ([0-9]+) \(\3 applied\);.* parse errors 0;' )

# one line a violation, INSTANCE CHECK and the rest, failing on a report it can't read:
# $(call NETLIST_SIM_VIOLATIONS,REPORT)
NETLIST_SIM_VIOLATION_HEADER := t	instance	cell	check	t_ref	t_event	limit	short_by
NETLIST_SIM_VIOLATIONS = awk -F'\t' 'NR == 1 && $$0 != "$(NETLIST_SIM_VIOLATION_HEADER)" { print "unread violation report " FILENAME; exit 1 } \
  NR > 1 { print $$2 " " $$4 " at " $$1 " ps, short by " $$8 " ps" } \
  END { if (NR == 0) { print "no violation report " FILENAME; exit 1 } }' $(1)
