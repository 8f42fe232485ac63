# Own netlist and layout checks

PYTHON ?= python3
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# inputs, the final layout
CHECKS_DIR ?= build/checks
CHECK_RUN ?= main
CHECK_NETLIST ?= $(FLOW_BUILD)/6_final.v
CHECK_DEF ?= $(FLOW_BUILD)/6_final.def
CHECK_PARASITICS ?= $(VIEWS_DIR)
CHECK_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
CHECK_BUMPS ?= $(FLOW_BUILD)/reports/bump_sources.toml
CHECK_SYNTH_NETLIST ?= build/synth/koshi_iex.v
# folder of the bench, model and package sources with a trailing slash, a patched copy for an ECO
CHECK_SOURCES ?=
CHECK_PLUSARGS ?=
CHECK_SIM_TIMEOUT ?= 300
CHECK_IR_TIMEOUT ?= 900

CHECK_RUN_DIR := $(CHECKS_DIR)/$(CHECK_RUN)
CHECK_CELLS := $(CHECKS_DIR)/cells/cells.f
CHECK_CASES := tests/cases
CHECK_FAULTS := $(CHECKS_DIR)/faults

# A stamp holds the hashes and names of a run's inputs and changes only with them.
define check_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) || echo "missing input"; } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: check-own check-scan check-scan-timed check-xreset check-shift-ir check-capture-ir check-slvt check-bist-netlist
.PHONY: check-bist-timed
.PHONY: check-simulator check-force
.PHONY: check-own-faults check-scan-fault check-scan-timed-fault check-xreset-fault check-shift-ir-fault check-capture-ir-fault
.PHONY: check-slvt-fault
.PHONY: check-bist-netlist-fault check-bist-timed-fault

check-force:

check-simulator:
	@if [ -z '$(value NETLIST_SIM)' ]; then echo "checks: NETLIST_SIM is not defined, so no netlist can be simulated"; exit 1; fi

$(CHECK_CELLS): scripts/check_netlist_cells.sh
	@scripts/check_netlist_cells.sh $(@D)

# all own checks, each run even when one before it fails
CHECK_OWN := check-scan check-scan-timed check-xreset check-shift-ir check-capture-ir check-slvt check-bist-netlist \
  check-bist-timed

check-own:
	@failed=""; for target in $(CHECK_OWN); do \
	  echo "=== $$target"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	[ -z "$$failed" ] || echo "own checks failed:$$failed"; \
	echo "own checks: $$(( $(words $(CHECK_OWN)) - $$(echo $$failed | wc -w) )) passed, $$(echo $$failed | wc -w) failed"; \
	[ -z "$$failed" ]

# scan shift through every chain
SCAN_DIR := $(CHECK_RUN_DIR)/scan
SCAN_INPUTS := $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_SOURCES)tb/netlist/koshi_scan_tb.sv $(CHECK_SOURCES)tb/fakeregfile_64x64.sv \
  scripts/check_scan.py scripts/check_netlist.py

$(SCAN_DIR)/inputs.sha: check-force
	$(call check_stamp,$(SCAN_INPUTS))

$(SCAN_DIR)/sim.log: $(SCAN_DIR)/inputs.sha $(CHECK_CELLS) | check-simulator
	@rm -f $@ $(SCAN_DIR)/shift.vcd
	@$(PYTHON) scripts/check_scan.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --cells $(CHECKS_DIR)/cells --out $(SCAN_DIR)
	@printf '%s\n' '-f $(CHECK_CELLS)' $(CHECK_SOURCES)tb/fakeregfile_64x64.sv $(CHECK_NETLIST) '+incdir+$(SCAN_DIR)' \
	  $(CHECK_SOURCES)tb/netlist/koshi_scan_tb.sv > $(SCAN_DIR)/files.f
	@echo "scan: shifting $(CHECK_NETLIST), log in $@"
	@start=$$(date +%s); \
	timeout $(CHECK_SIM_TIMEOUT) $(call NETLIST_SIM,koshi_scan_tb,$(SCAN_DIR)/files.f,+vcd=$(SCAN_DIR)/shift.vcd +seed=1) \
	  > $@.new 2>&1; echo $$? > $(SCAN_DIR)/sim.status; mv $@.new $@; \
	echo "scan: simulation ended with status $$(cat $(SCAN_DIR)/sim.status) after $$(( $$(date +%s) - start )) s"

check-scan: $(SCAN_DIR)/sim.log
	@grep -E '^(chain|group|FIGURE scan)' $< || true
	@grep -E '^ERROR' $< | head -20 || true
	@if [ "$$(cat $(SCAN_DIR)/sim.status)" = 0 ] && grep -q '^BENCH PASS' $<; then \
	  echo "scan: passed"; else echo "scan: FAILED, see $<"; exit 1; fi

# four-state reset and shift entry
XRESET_DIR := $(CHECK_RUN_DIR)/xreset

check-xreset: $(CHECK_CELLS) | check-simulator
	@mkdir -p $(XRESET_DIR)
	@printf '%s\n' '-f $(CHECK_CELLS)' $(CHECK_SOURCES)tb/fakeregfile_64x64.sv $(CHECK_SOURCES)tb/koshi_tb_regport.sv \
	  $(CHECK_NETLIST) $(CHECK_SOURCES)tb/netlist/koshi_xreset_tb.sv > $(XRESET_DIR)/files.f
	@failed=0; for test in reset shift_entry; do \
	  echo "xreset: $$test on $(CHECK_NETLIST) from an unknown state, log in $(XRESET_DIR)/$$test.log"; \
	  timeout $(CHECK_SIM_TIMEOUT) $(call NETLIST_SIM,koshi_xreset_tb,$(XRESET_DIR)/files.f,+test=$$test) \
	    > $(XRESET_DIR)/$$test.log 2>&1; status=$$?; \
	  grep -E '^(xreset bench|FIGURE)' $(XRESET_DIR)/$$test.log; grep -E '^ERROR' $(XRESET_DIR)/$$test.log | head -10; \
	  ends=$$(sed -n 's/^xreset bench: scan_out\[\([0-9]*\)\] unknown.*/\1/p' $(XRESET_DIR)/$$test.log | paste -sd,); \
	  [ -z "$$ends" ] || $(PYTHON) scripts/check_scan.py --chains $(CHECK_CHAINS) --ends $$ends; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(XRESET_DIR)/$$test.log; then echo "xreset: $$test passed"; \
	  else echo "xreset: $$test FAILED (status $$status)"; failed=1; fi; \
	done; [ $$failed -eq 0 ]

# shift power and static drop, from the scan simulation's activity
SHIFT_IR_DIR := $(CHECK_RUN_DIR)/shift_ir

check-shift-ir: $(SCAN_DIR)/sim.log
	$(call test_ir,shift,$(SCAN_DIR)/shift.vcd,$(SCAN_DIR)/sim.log,$(SHIFT_IR_DIR))

# Run the test-mode IR check on one activity file: $(call test_ir,CASE,VCD,SIM_LOG,OUT)
define test_ir
	@mkdir -p $(4)
	@echo "$(1) IR: $(CHECK_DEF) with the activity of $(2), log in $(4)/ir.log"
	@start=$$(date +%s); \
	IR_CASE=$(1) IR_DEF=$(CHECK_DEF) IR_VCD=$(2) IR_SIM_LOG=$(3) IR_SOURCES=$(CHECK_BUMPS) IR_OUT=$(4) \
	  PLATFORM_DIR=$(PLATFORM_DIR) timeout $(CHECK_IR_TIMEOUT) $(OPENROAD) -no_splash -exit scripts/check_test_ir.tcl \
	  > $(4)/ir.log 2>&1; status=$$?; \
	grep -E '^($(1) IR|FIGURE|ERROR)' $(4)/ir.log; \
	echo "$(1) IR: ended with status $$status after $$(( $$(date +%s) - start )) s"; [ $$status -eq 0 ]
endef

# capture power and static drop: a pseudo-random pattern shifted into every
# chain, then one capture edge, with the activity of that test-clock period
CAPTURE_DIR := $(CHECK_RUN_DIR)/capture
CAPTURE_IR_DIR := $(CHECK_RUN_DIR)/capture_ir
CAPTURE_SEED ?= 1
CAPTURE_PATTERNS ?= 8
# Each pattern takes about 25 s to shift in with random macro words.
CAPTURE_SIM_TIMEOUT ?= 900
CAPTURE_PLUSARGS = +vcd=$(CAPTURE_DIR)/capture.vcd +seed=$(CAPTURE_SEED) +patterns=$(CAPTURE_PATTERNS)
CAPTURE_INPUTS := $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_SOURCES)tests/netlist/koshi_capture_tb.sv \
  $(CHECK_SOURCES)tb/fakeregfile_64x64.sv

$(CAPTURE_DIR)/inputs.sha: check-force
	$(call check_stamp,$(CAPTURE_INPUTS))

# The macros start from random words, as a tester finds them, so that no
# unknown read data reaches the flops at the capture edge.
$(CAPTURE_DIR)/sim.log: $(CAPTURE_DIR)/inputs.sha $(SCAN_DIR)/sim.log $(CHECK_CELLS) | check-simulator
	@rm -f $@ $(CAPTURE_DIR)/capture.vcd
	@printf '%s\n' '-f $(CHECK_CELLS)' $(CHECK_SOURCES)tb/fakeregfile_64x64.sv $(CHECK_NETLIST) '+incdir+$(SCAN_DIR)' \
	  $(CHECK_SOURCES)tests/netlist/koshi_capture_tb.sv > $(CAPTURE_DIR)/files.f
	@echo "capture: one capture cycle of $(CHECK_NETLIST), log in $@"
	@start=$$(date +%s); \
	timeout $(CAPTURE_SIM_TIMEOUT) $(call NETLIST_SIM_RANDOM_MACROS,koshi_capture_tb,$(CAPTURE_DIR)/files.f,$(CAPTURE_PLUSARGS),$(CAPTURE_SEED)) \
	  > $@.new 2>&1; echo $$? > $(CAPTURE_DIR)/sim.status; mv $@.new $@; \
	echo "capture: simulation ended with status $$(cat $(CAPTURE_DIR)/sim.status) after $$(( $$(date +%s) - start )) s"

check-capture-ir: $(CAPTURE_DIR)/sim.log
	@grep -E '^(capture bench|FIGURE|ERROR|BENCH)' $< || true
	@if [ "$$(cat $(CAPTURE_DIR)/sim.status)" != 0 ] || ! grep -q '^BENCH PASS' $<; then \
	  echo "capture: FAILED, see $<"; exit 1; fi
	$(call test_ir,capture,$(CAPTURE_DIR)/capture.vcd,$(CAPTURE_DIR)/sim.log,$(CAPTURE_IR_DIR))

# SLVT share of the layout netlist and the synthesized one
check-slvt:
	@$(PYTHON) scripts/check_slvt.py $(CHECK_NETLIST) $(CHECK_SYNTH_NETLIST)

# memory BIST over the register port
BIST_DIR := $(CHECK_RUN_DIR)/bist

BIST_FILES = '-f $(CHECK_CELLS)' $(CHECK_SOURCES)rtl/koshi_pkg.sv $(CHECK_SOURCES)model/koshi_bist_model_pkg.sv \
  $(CHECK_SOURCES)tb/fakeregfile_64x64.sv $(CHECK_SOURCES)tb/koshi_tb_regport.sv $(CHECK_NETLIST) \
  $(CHECK_SOURCES)tb/netlist/koshi_bist_netlist_tb.sv

check-bist-netlist: $(CHECK_CELLS) | check-simulator
	@mkdir -p $(BIST_DIR)
	@printf '%s\n' $(BIST_FILES) > $(BIST_DIR)/files.f
	@echo "bist: March C- on $(CHECK_NETLIST), log in $(BIST_DIR)/sim.log"
	@timeout $(CHECK_SIM_TIMEOUT) $(call NETLIST_SIM,koshi_bist_netlist_tb,$(BIST_DIR)/files.f,$(CHECK_PLUSARGS)) \
	  > $(BIST_DIR)/sim.log 2>&1; status=$$?; \
	grep -E '^(bist bench|FIGURE|BENCH|fakeregfile)' $(BIST_DIR)/sim.log; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(BIST_DIR)/sim.log; then echo "bist: passed"; \
	else echo "bist: FAILED (status $$status)"; exit 1; fi

# scan shift and BIST with the routed delays
# The slow corner's late delays stand for setup and the fast corner's early
# ones for hold. Timing check violations are reported, not turned into
# unknowns, and each one fails the check.
CHECK_TIMED_CORNERS ?= slow fast
CHECK_SDF_EXTRA ?=
TIMED_DIR := $(CHECK_RUN_DIR)/timed
TIMED_SDF_DIR ?= $(CHECK_RUN_DIR)/sdf
TIMED_TRIPLET_slow := max
TIMED_TRIPLET_fast := min

# The first flop of each two-flop synchronizer samples an asynchronous input,
# so its violations are listed but allowed.
TIMED_ASYNC_FIRST := _sync\.first\$$

# Sample 1.1 ns after each test-clock edge. At the slow corner the group clocks
# reach the flops up to 0.61 ns and the scan outputs change up to 0.90 ns
# after the edge, and the group clocks fall 1.25 ns after it.
TIMED_SCAN_PLUSARGS := +seed=1 +settle_ns=1.1

# Start the core clock 5 ns late, so that the inputs set at time zero settle
# through the routed delays before its first edge.
TIMED_BIST_PLUSARGS := +clk_start_ns=5

# Write each corner's delays from the final layout and its parasitics, keeping
# the checks of a scan flop's D, SI and SE inputs only while each is selected.
.PRECIOUS: $(TIMED_SDF_DIR)/%.sdf.sha
$(TIMED_SDF_DIR)/%.sdf.sha: check-force
	$(call check_stamp,$(CHECK_DEF) $(CHECK_PARASITICS)/koshi_iex_$*.spef flow/settings/common.tcl \
	  scripts/netlist_sdf.tcl scripts/sdf_selected_checks.py)

$(TIMED_SDF_DIR)/%.sdf: $(TIMED_SDF_DIR)/%.sdf.sha
	@echo "timed: $* delays of $(CHECK_DEF), log in $(TIMED_SDF_DIR)/$*.log"
	@rm -f $@
	@SDF_CORNER=$* SDF_THREADS=4 SDF_DEF=$(CHECK_DEF) SDF_SPEF=$(CHECK_PARASITICS)/koshi_iex_$*.spef SDF_OUT=$@.timer \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_splash -exit scripts/netlist_sdf.tcl > $(TIMED_SDF_DIR)/$*.log 2>&1 \
	  || { tail -5 $(TIMED_SDF_DIR)/$*.log; echo "timed: no $* delays"; exit 1; }
	@$(PYTHON) scripts/sdf_selected_checks.py $@.timer $@.new
	@rm $@.timer; mv $@.new $@

# Run one bench at each corner and judge it: $(call timed_run,NAME,TOP,FILE_LIST,PLUSARGS)
define timed_run
	@failed=0; for pair in $(foreach corner,$(CHECK_TIMED_CORNERS),$(corner):$(TIMED_TRIPLET_$(corner))); do \
	  corner=$${pair%%:*}; triplet=$${pair#*:}; \
	  [ -n "$$triplet" ] || { echo "$(1) timed: no delay triplet for the $$corner corner"; failed=1; continue; }; \
	  run=$(TIMED_DIR)/$(1)_$$corner; rm -f $$run.log $$run.violations; \
	  echo "$(1) timed: $(CHECK_NETLIST) with the $$corner delays ($$triplet), log in $$run.log"; \
	  start=$$(date +%s); \
	  timeout $(CHECK_SIM_TIMEOUT) $(call NETLIST_SIM_TIMED,$(2),$(3),$(4),$$triplet,$(TIMED_SDF_DIR)/$$corner.sdf $(CHECK_SDF_EXTRA),$$run.violations) \
	    > $$run.log 2>&1; status=$$?; \
	  echo "$(1) timed: $$corner simulation ended with status $$status after $$(( $$(date +%s) - start )) s"; \
	  grep -E '^(FIGURE|BENCH)' $$run.log; grep -E '^ERROR' $$run.log | head -10; \
	  verdict=passed; \
	  if ! $(call NETLIST_SIM_ANNOTATED,$$run.log); then \
	    echo "$(1) timed: the $$corner delays were not all applied"; verdict=FAILED; fi; \
	  if ! rows=$$($(call NETLIST_SIM_VIOLATIONS,$$run.violations) 2>&1); then \
	    echo "$(1) timed: $$rows"; verdict=FAILED; rows=""; fi; \
	  allowed=$$(printf '%s\n' "$$rows" | grep -cE '^\S*$(TIMED_ASYNC_FIRST)'); \
	  others=$$(printf '%s\n' "$$rows" | grep -vE '^\S*$(TIMED_ASYNC_FIRST)' | grep -c .); \
	  printf '%s\n' "$$rows" | grep -E '^\S*$(TIMED_ASYNC_FIRST)' | sed 's/^/  allowed: /'; \
	  printf '%s\n' "$$rows" | grep -vE '^\S*$(TIMED_ASYNC_FIRST)' | grep . | head -10 | sed 's/^/  violation: /'; \
	  echo "FIGURE $(1)_timed_$${corner}_violations $$others (and $$allowed on synchronizer first flops)"; \
	  [ $$others -eq 0 ] || verdict=FAILED; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$run.log; then verdict=FAILED; fi; \
	  echo "$(1) timed: $$corner $$verdict"; [ $$verdict = passed ] || failed=1; \
	done; [ $$failed -eq 0 ]
endef

check-scan-timed: $(SCAN_DIR)/sim.log $(foreach corner,$(CHECK_TIMED_CORNERS),$(TIMED_SDF_DIR)/$(corner).sdf) | check-simulator
	@mkdir -p $(TIMED_DIR)
	$(call timed_run,scan,koshi_scan_tb,$(SCAN_DIR)/files.f,$(TIMED_SCAN_PLUSARGS))

check-bist-timed: $(CHECK_CELLS) $(foreach corner,$(CHECK_TIMED_CORNERS),$(TIMED_SDF_DIR)/$(corner).sdf) | check-simulator
	@mkdir -p $(TIMED_DIR)
	@printf '%s\n' $(BIST_FILES) > $(TIMED_DIR)/bist_files.f
	$(call timed_run,bist,koshi_bist_netlist_tb,$(TIMED_DIR)/bist_files.f,$(TIMED_BIST_PLUSARGS) $(CHECK_PLUSARGS))

# each check on its bad input
CHECK_SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CHECK_OWN_FAULTS := $(addsuffix -fault,$(CHECK_OWN))

check-own-faults:
	@failed=""; for target in $(CHECK_OWN_FAULTS); do \
	  echo "=== $$target"; \
	  $(CHECK_SUBMAKE) $$target || failed="$$failed $$target"; \
	done; \
	[ -z "$$failed" ] || echo "checks that did not fail as expected:$$failed"; \
	echo "own check faults: $$(( $(words $(CHECK_OWN_FAULTS)) - $$(echo $$failed | wc -w) )) passed, $$(echo $$failed | wc -w) failed"; \
	[ -z "$$failed" ]

check-scan-fault:
	@$(PYTHON) scripts/check_case.py --case $(CHECK_CASES)/scan_group_enables_swapped.edit \
	  --netlist $(CHECK_NETLIST) --out $(CHECK_FAULTS)/scan/netlist.v
	@scripts/check_expect_failure.sh $(CHECK_FAULTS)/scan/check.log 'flops of group [12] clocked' -- \
	  $(CHECK_SUBMAKE) check-scan CHECK_RUN=faults/scan CHECK_NETLIST=$(CHECK_FAULTS)/scan/netlist.v

check-xreset-fault:
	@$(PYTHON) scripts/check_case.py --case $(CHECK_CASES)/xreset_core_reset_open.edit \
	  --netlist $(CHECK_NETLIST) --out $(CHECK_FAULTS)/xreset/netlist.v
	@scripts/check_expect_failure.sh $(CHECK_FAULTS)/xreset/check.log 'disp_credit x' -- \
	  $(CHECK_SUBMAKE) check-xreset CHECK_RUN=faults/xreset CHECK_NETLIST=$(CHECK_FAULTS)/xreset/netlist.v

check-shift-ir-fault:
	@$(PYTHON) scripts/check_case.py --case $(CHECK_CASES)/shift_ir_groups_always_on.edit \
	  --netlist $(CHECK_NETLIST) --out $(CHECK_FAULTS)/shift_ir/netlist.v
	@scripts/check_expect_failure.sh $(CHECK_FAULTS)/shift_ir/check.log 'switch on one edge, over the limit' -- \
	  $(CHECK_SUBMAKE) check-shift-ir CHECK_RUN=faults/shift_ir CHECK_NETLIST=$(CHECK_FAULTS)/shift_ir/netlist.v

# the capture check with every rail fed at one bump alone
check-capture-ir-fault: $(CAPTURE_DIR)/sim.log
	@mkdir -p $(CHECK_FAULTS)/capture_ir
	@$(PYTHON) $(CHECK_CASES)/capture_bumps_one_each.py $(CHECK_BUMPS) $(CHECK_FAULTS)/capture_ir/bump_sources.toml
	@scripts/check_expect_failure.sh $(CHECK_FAULTS)/capture_ir/check.log 'capture IR: FAILED, static drop' -- \
	  $(CHECK_SUBMAKE) check-capture-ir CAPTURE_IR_DIR=$(CHECK_FAULTS)/capture_ir CHECK_BUMPS=$(CHECK_FAULTS)/capture_ir/bump_sources.toml

check-slvt-fault:
	@scripts/check_expect_failure.sh $(CHECK_FAULTS)/slvt/check.log 'SLVT, over the limit' -- \
	  $(CHECK_SUBMAKE) check-slvt CHECK_NETLIST=$(CHECK_CASES)/slvt_over_limit.v

check-bist-netlist-fault:
	@scripts/check_expect_failure.sh $(CHECK_FAULTS)/bist/check.log 'BIST fail flag set' -- \
	  $(CHECK_SUBMAKE) check-bist-netlist CHECK_RUN=faults/bist "CHECK_PLUSARGS=$$(cat $(CHECK_CASES)/bist_stuck_bits.plusargs)"

# The timed faults reuse the delays of the main run at the slow corner.
check-scan-timed-fault: $(TIMED_SDF_DIR)/slow.sdf
	@mkdir -p $(CHECK_FAULTS)/scan_timed
	@$(PYTHON) $(CHECK_CASES)/scan_clock_pin_late.py $(CHECK_CHAINS) $(CHECK_NETLIST) $(CHECK_FAULTS)/scan_timed/late.sdf
	@scripts/check_expect_failure.sh $(CHECK_FAULTS)/scan_timed/check.log 'scan_out\[5\]' -- \
	  $(CHECK_SUBMAKE) check-scan-timed CHECK_RUN=faults/scan_timed CHECK_TIMED_CORNERS=slow TIMED_SDF_DIR=$(TIMED_SDF_DIR) \
	  CHECK_SDF_EXTRA=$(CHECK_FAULTS)/scan_timed/late.sdf

check-bist-timed-fault: $(TIMED_SDF_DIR)/slow.sdf
	@scripts/check_expect_failure.sh $(CHECK_FAULTS)/bist_timed/check.log 'bist_timed_slow_violations [1-9]' -- \
	  $(CHECK_SUBMAKE) check-bist-timed CHECK_RUN=faults/bist_timed CHECK_TIMED_CORNERS=slow TIMED_SDF_DIR=$(TIMED_SDF_DIR) \
	  "CHECK_PLUSARGS=$$(cat $(CHECK_CASES)/bist_core_clock_fast.plusargs)"

# The floorplan and scan target check on a layout with a pin on the wrong edge
.PHONY: check-targets-fault
check-targets-fault: $(FLOW_BUILD)/3_place.def
	@mkdir -p $(CHECK_FAULTS)/targets
	@python3 tests/cases/targets_pin_north.py $(FLOW_BUILD)/3_place.def $(CHECK_FAULTS)/targets/3_place.def
	@if $(PYTHON) flow/check_targets.py --def $(CHECK_FAULTS)/targets/3_place.def --chains $(FLOW_BUILD)/scan_chains.txt \
	    --floorplan-report $(FLOW_BUILD)/reports/floorplan.rpt --settings flow/settings --outline flow/outlines/$(OUTLINE).tcl --spares $(FLOW_BUILD)/spare_cells.txt \
	    > $(CHECK_FAULTS)/targets/check.log 2>&1; then \
	  echo "targets fault: the check passed a layout with reg_ack on the north edge"; exit 1; \
	elif grep -q "reg_ack" $(CHECK_FAULTS)/targets/check.log; then \
	  grep -m1 "reg_ack" $(CHECK_FAULTS)/targets/check.log; echo "targets fault: failed as expected"; \
	else \
	  tail -3 $(CHECK_FAULTS)/targets/check.log; echo "targets fault: failed for another reason"; exit 1; \
	fi

# The target check on a spare list that keeps six islands, whose other cells
# the layout then holds unlisted
.PHONY: check-targets-spares-fault
check-targets-spares-fault: $(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/spare_cells.txt
	@mkdir -p $(CHECK_FAULTS)/targets_spares
	@$(PYTHON) tests/cases/spares_islands_dropped.py $(FLOW_BUILD)/spare_cells.txt $(CHECK_FAULTS)/targets_spares/spare_cells.txt
	@scripts/check_expect_failure.sh $(CHECK_FAULTS)/targets_spares/check.log 'FAIL  every one of .* registers within' -- \
	  $(PYTHON) flow/check_targets.py --def $(FLOW_BUILD)/3_place.def --chains $(FLOW_BUILD)/scan_chains.txt \
	  --floorplan-report $(FLOW_BUILD)/reports/floorplan.rpt --settings flow/settings --outline flow/outlines/$(OUTLINE).tcl --spares $(CHECK_FAULTS)/targets_spares/spare_cells.txt
	@grep -E '^FAIL' $(CHECK_FAULTS)/targets_spares/check.log

# The target check on outline settings that ask another aspect and more M7
# bus tracks than the layout has
.PHONY: check-targets-outline-fault
check-targets-outline-fault: $(FLOW_BUILD)/3_place.def
	@mkdir -p $(CHECK_FAULTS)/targets_outline
	@$(PYTHON) tests/cases/outline_settings_changed.py flow/outlines/$(OUTLINE).tcl $(CHECK_FAULTS)/targets_outline/outline.tcl
	@scripts/check_expect_failure.sh $(CHECK_FAULTS)/targets_outline/check.log 'FAIL  outline .* within 1% of 1.3' -- \
	  $(PYTHON) flow/check_targets.py --def $(FLOW_BUILD)/3_place.def --chains $(FLOW_BUILD)/scan_chains.txt \
	  --floorplan-report $(FLOW_BUILD)/reports/floorplan.rpt --settings flow/settings \
	  --outline $(CHECK_FAULTS)/targets_outline/outline.tcl --spares $(FLOW_BUILD)/spare_cells.txt
	@grep -E '^FAIL' $(CHECK_FAULTS)/targets_outline/check.log
	@grep -qE '^FAIL  M7 bands hold [0-9]+ bus tracks against 960' $(CHECK_FAULTS)/targets_outline/check.log \
	  || { echo "fault: FAILED, the band check passed 960 bus tracks"; exit 1; }

# The spare cell stage on settings that set the islands too far apart, placed
# afresh from the power grid in a folder of its own
.PHONY: check-spares-fault
SPARE_FAULT_DIR := $(CHECK_FAULTS)/spares
check-spares-fault: $(FLOW_BUILD)/2_pdn.odb
	@mkdir -p $(SPARE_FAULT_DIR)/logs $(SPARE_FAULT_DIR)/reports
	@ln -sf $(abspath $(FLOW_BUILD)/2_pdn.odb) $(SPARE_FAULT_DIR)/2_pdn.odb
	@scripts/check_expect_failure.sh $(SPARE_FAULT_DIR)/check.log 'farther than' -- \
	  env FLOW_BUILD=$(SPARE_FAULT_DIR) SPARE_SETTINGS=$(CHECK_CASES)/spares_pitch_too_large.tcl $(PNR) flow/place.tcl
	@grep -E '^spares: (grid|[0-9]|farthest)' $(SPARE_FAULT_DIR)/check.log

# Workload power split of a sign-off run, and the abstract's pins against the
# committed list
POWER_SPLIT_RUN ?= $(SIGNOFF_OUT)
LEF_PINS_LIST := $(if $(filter b,$(OUTLINE)),signoff/koshi_iex_b_pins.txt,signoff/koshi_iex_pins.txt)

.PHONY: power-split check-lef-pins
power-split:
	@$(PYTHON) scripts/power_split.py --run $(POWER_SPLIT_RUN) --netlist $(FLOW_BUILD)/6_final.v \
	  --spares $(FLOW_BUILD)/spare_cells.txt

check-lef-pins:
	@$(PYTHON) scripts/lef_pins.py --lef $(VIEWS_DIR)/koshi_iex.lef --check $(LEF_PINS_LIST)

# every edge's pins in outline A's order
PIN_ORDER_REFERENCE := signoff/koshi_iex_pins.txt
.PHONY: check-pin-order pin-order-fault pin-list
check-pin-order:
	@$(PYTHON) scripts/pin_order.py --reference $(PIN_ORDER_REFERENCE) --list $(LEF_PINS_LIST)

# write the outline's pin list from its abstract, to be committed once read
pin-list:
	@$(PYTHON) scripts/lef_pins.py --lef $(VIEWS_DIR)/koshi_iex.lef --out $(LEF_PINS_LIST)

# The hold-fix census, the area target, the power split and the pin list,
# each on its bad input, passing only if each fails. They read the built
# layout and views as they stand and never rebuild them.
.PHONY: census-faults census-hold-fault census-area-fault power-split-fault lef-pins-fault
CENSUS_FAULTS := $(CHECK_FAULTS)/census
CENSUS_TARGETS = $(PYTHON) flow/check_targets.py --final --chains $(FLOW_BUILD)/scan_chains.txt \
  --floorplan-report $(FLOW_BUILD)/reports/floorplan.rpt --settings flow/settings --outline flow/outlines/$(OUTLINE).tcl --spares $(FLOW_BUILD)/spare_cells.txt \
  --stages $(FLOW_BUILD)

census-faults:
	@failed=""; for target in census-hold-fault census-area-fault power-split-fault lef-pins-fault pin-order-fault; do \
	  echo "=== $$target"; \
	  $(CHECK_SUBMAKE) $$target || failed="$$failed $$target"; \
	done; \
	[ -z "$$failed" ] || echo "checks that did not fail as expected:$$failed"; \
	echo "census faults: $$(( 5 - $$(echo $$failed | wc -w) )) passed, $$(echo $$failed | wc -w) failed"; \
	[ -z "$$failed" ]

census-hold-fault:
	@mkdir -p $(CENSUS_FAULTS)
	@$(PYTHON) tests/cases/hold_cells_renamed.py $(FLOW_BUILD)/6_final.def $(CENSUS_FAULTS)/hold.def
	@scripts/check_expect_failure.sh $(CENSUS_FAULTS)/hold.log 'FAIL  hold-fix cells [0-9]+ against at most [0-9]+, missed' -- \
	  $(CENSUS_TARGETS) --def $(CENSUS_FAULTS)/hold.def
	@grep -E 'hold-fix cells' $(CENSUS_FAULTS)/hold.log

census-area-fault:
	@mkdir -p $(CENSUS_FAULTS)
	@$(PYTHON) tests/cases/std_area_added.py $(FLOW_BUILD)/6_final.def $(CENSUS_FAULTS)/area.def
	@scripts/check_expect_failure.sh $(CENSUS_FAULTS)/area.log 'FAIL  standard-cell area .* missed' -- \
	  $(CENSUS_TARGETS) --def $(CENSUS_FAULTS)/area.def
	@grep -E 'standard-cell area' $(CENSUS_FAULTS)/area.log

# the power table without its total, a register on the macro branch and the
# macro branch renamed
power-split-fault:
	@$(PYTHON) tests/cases/power_total_dropped.py $(POWER_SPLIT_RUN) $(CENSUS_FAULTS)/power_run
	@scripts/check_expect_failure.sh $(CENSUS_FAULTS)/power.log 'has no column total_w' -- \
	  $(PYTHON) scripts/power_split.py --run $(CENSUS_FAULTS)/power_run --netlist $(FLOW_BUILD)/6_final.v \
	  --spares $(FLOW_BUILD)/spare_cells.txt
	@mkdir -p $(CENSUS_FAULTS)
	@$(PYTHON) tests/cases/macro_branch_register.py $(FLOW_BUILD)/6_final.v $(CENSUS_FAULTS)/power_branch.v
	@scripts/check_expect_failure.sh $(CENSUS_FAULTS)/power_branch.log 'macro_clock_\* cells outside the macro branch' -- \
	  $(PYTHON) scripts/power_split.py --run $(POWER_SPLIT_RUN) --netlist $(CENSUS_FAULTS)/power_branch.v \
	  --spares $(FLOW_BUILD)/spare_cells.txt
	@$(PYTHON) tests/cases/macro_branch_renamed.py $(POWER_SPLIT_RUN) $(FLOW_BUILD)/6_final.v $(CENSUS_FAULTS)/power_renamed
	@scripts/check_expect_failure.sh $(CENSUS_FAULTS)/power_renamed.log 'macros but no macro_clock_\* cell' -- \
	  $(PYTHON) scripts/power_split.py --run $(CENSUS_FAULTS)/power_renamed --netlist $(CENSUS_FAULTS)/power_renamed/6_final.v \
	  --spares $(FLOW_BUILD)/spare_cells.txt

lef-pins-fault:
	@mkdir -p $(CENSUS_FAULTS)
	@$(PYTHON) tests/cases/lef_pins_swapped.py $(VIEWS_DIR)/koshi_iex.lef $(CENSUS_FAULTS)/koshi_iex.lef
	@scripts/check_expect_failure.sh $(CENSUS_FAULTS)/lef_pins.log 'FAILED, [0-9]+ lines differ' -- \
	  $(PYTHON) scripts/lef_pins.py --lef $(CENSUS_FAULTS)/koshi_iex.lef --check $(LEF_PINS_LIST)

# two south pins swapped in a copy of the outline's list
pin-order-fault:
	@mkdir -p $(CENSUS_FAULTS)
	@$(PYTHON) tests/cases/pin_order_swapped.py $(LEF_PINS_LIST) $(CENSUS_FAULTS)/pins_swapped.txt
	@scripts/check_expect_failure.sh $(CENSUS_FAULTS)/pin_order.log 'FAILED, south edge differs' -- \
	  $(PYTHON) scripts/pin_order.py --reference $(PIN_ORDER_REFERENCE) --list $(CENSUS_FAULTS)/pins_swapped.txt

# macro enables and clocks over the sign-off run's power window
.PHONY: macro-activity macro-activity-fault
macro-activity:
	@$(PYTHON) scripts/macro_activity.py --activity $(SIGNOFF_OUT)/activity/activity.tcl

# one macro's read enable at half duty
macro-activity-fault:
	@mkdir -p $(CHECKS_DIR)/faults
	@$(PYTHON) tests/cases/macro_enable_halved.py $(SIGNOFF_OUT)/activity/activity.tcl $(CHECKS_DIR)/faults/activity.tcl
	@scripts/check_expect_failure.sh $(CHECKS_DIR)/faults/macro_activity.log 'ren_in is high 50.00% of the window' -- \
	  $(PYTHON) scripts/macro_activity.py --activity $(CHECKS_DIR)/faults/activity.tcl

# worst setup path of each path class and worst hold of each mode, at SS and
# FF, on the routed layout and its parasitics
PATH_CLASSES_DIR ?= $(FLOW_BUILD)/reports/path_classes
.PHONY: path-classes
path-classes:
	@mkdir -p $(PATH_CLASSES_DIR)
	@for mode in func shift capture; do for corner in slow fast; do \
	  echo "path classes: $$mode at $$corner"; \
	  TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_OUT=$(PATH_CLASSES_DIR)/$${mode}_$$corner.tsv \
	    $(PNR) scripts/path_classes.tcl > $(PATH_CLASSES_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(PATH_CLASSES_DIR)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	@cut -f1-6 $(PATH_CLASSES_DIR)/func_slow.tsv $(PATH_CLASSES_DIR)/func_fast.tsv | grep -v '^class' | column -t -s "$$(printf '\t')"
