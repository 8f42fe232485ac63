# Koshi-IEX

Koshi-IEX is the integer issue-and-execute slice of an out-of-order server
core. It takes up to four 96-bit micro-ops a cycle from rename on a credit
link, holds them in a 30-entry compacting, age-ordered issue queue, issues
up to four a cycle to four 64-bit ALU lanes in two clusters, and drives four
result and completion buses. Each cluster reads its own copy of the
256-entry physical register file, held in four 64x64 macros, and each lane
keeps its payloads in one more macro, twelve macros in all, tested by one
memory BIST controller. The block is built flat in ASAP7 at 1 GHz (release
1.4) with full scan in four staggered shift groups.

![Routed layout](runs/layout.png)

The picture is the routed layout of run 27, release 1.4. The twelve macros
stand in four columns, each with an M7 band beside it that the top level
keeps for its buses, the queue fills the middle third and a cluster lies on
each side.

**Status: release 1.4, the 1 GHz speed grade, signed off: commit a51b5ff,
SIGNOFF PASS from a clean build and from the release run**
([doc/release.rst](doc/release.rst)).
Release 1.4 lays release 1.3's function out anew with `clk` at 1,000 ps at
SS, `CONFIG` reading release 0x14. Synthesis at 1,000 ps, placement at a
target density of 0.55 and a macro clock branch trimmed side by side on the
routed rise closed it without an RTL change. The sign-off's power and IR
checks now count the testbench's steady four-issue window, in which every
macro is read and written each cycle. The whole sign-off run of run 27
ended in SIGNOFF PASS with every goal met (period 1.000 ns, setup +52.7 ps,
hold +9.1 ps, 119.15 mW in the window against at most 126.8 mW); the
project's own checks (7 of 7), the clock report's targets (9 of 9 at each
corner) and the target check (87 of 87) are met. `make signoff` from a
clean checkout of the release commit a51b5ff rebuilt the same final DEF and
ended with exit status 0 and SIGNOFF PASS (29 checks, the record among
them), own checks 7 of 7, the IR reports of both modes and the macro
activity check, and `signoff run signoff/koshi_iex.toml --release` on that
build ended in SIGNOFF PASS; the run record
[Release 1.4](runs/21_release_1_4.rst) gives both.

Release 1.3 (commit ab925ca) is the 900 MHz part and rebuilds from its own
commit; measured again in the four-issue window it draws 108.64 mW, so its
power target of 100.7 mW does not hold there, while its IR limit does
(release notes, release 1.3's correction). Release 1.2 is commit 95d0c97,
release 1.1 commit afca54a and release 1.0 commit 293e25c; a checkout of
each rebuilds it (release notes, section "Rebuilding an earlier release").
The open items are listed under "Open" below; `tb/pending` is the sign-off's
list of open items, and its one row lets every item stand open.

## Targets and results

Figures come from run 27, the final layout of release 1.4 (flow at commit
6cded22), judged by the sign-off command with `signoff/koshi_iex.toml` and by
the project's own checks and the flow's reports on the same layout, unless
the row names another run. Release 1.3's figures are those of its final
layout, run 20, with power and drop measured again in the four-issue window
and its paths timed again at 1,000 ps by `make path-classes`.
[runs/README.rst](runs/README.rst) has the runs table, and the run record
[Release 1.4 speed grade](runs/20_release_1_4_speed_grade.rst) gives each
change.

| Target | Specification | Release 1.3 (run 20) | Release 1.4 (run 27) | Status |
|---|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 1.000 ns (release 1.4) in every functional mode, the bench and the power check | 1.111 ns | 1.000 ns (sign-off goal on `period_ns`) | met |
| Setup at SS, every mode | at least +20 ps | +40.9 ps at 1.111 ns; -79.5 ps at 1.000 ns | +52.7 ps (sign-off goal) | met |
| Hold, SS and FF, every mode | at least +6 ps beyond the 8 ps uncertainty | +9.5 ps | +9.1 ps (sign-off goal) | met |
| Energy a cycle in the four-issue window | at most 5% above release 1.3's 120.8 pJ, so at most 126.8 mW at 1 GHz | 108.64 mW at 1.112 ns, 120.8 pJ | 119.15 mW, 119.2 pJ (sign-off goal on `power_mw`) | met |
| Functional static IR | 3% at 1.25 times the four-issue power (2.4% at it), every macro read and written each cycle | 2.053% VDD, 1.714% VSS in the window | 2.20% VDD, 1.86% VSS at 119.15 mW (estimate: typical-only macro view) | met |
| Shift static IR | 3%, at most 30% of scan flops switching | 0.145% | 0.185% VDD, 0.150% VSS at 5.92 mW, 13.78% switching (check-shift-ir) | met |
| SLVT share | at most 28% of cells | 4.49% | 15.66% of the final netlist (check-slvt) | met |
| Standard-cell area | at most 8% above release 1.3's | 7,566.95 um2 | 7,704.76 um2, +1.82% (target check) | met |
| Hold cells of the flow | at most 1,880 | 1,114 | 995 (tree 977, global routes 10, ECO 8) (target check) | met |
| Register clock insertion | mean of `clk` in func at SS at most 350 ps | 310.8 ps | 313.8 ps (192.4 ps at FF) (clock report) | met |
| Scan group skew in shift | each group within 30 ps | 17.1 ps | 10.6 ps at most (SS), 7.1 ps (FF) | met |
| Register-port clock | within 20 ps of group 0's mean in shift and of the core mean in func | 4.3 / 8.8 ps (SS) | 2.9 / 1.8 ps (SS), 2.3 / 10.7 ps (FF) | met |
| Macro clock lead | 35 to 65 ps at SS, 15 to 65 ps at FF, on the routed tree; macro input hold at FF at least 6 ps | 43.3 to 64.5 ps, 23.9 to 35.9 ps | 41.8 to 48.8 ps (SS), 25.3 to 30.0 ps (FF), input hold met (clock report) | met |
| Port budgets and port skew | 445, 555, 500 ps and 5 ns, from the mean clock arrival | met | constraints checked by the sign-off sdc check; port registers within the limit (sign-off clocks) | met |
| Throughput on independent work | 4.0 issues a cycle | 4.000 | 4.000 (`test=workload`, locked bench) | met |
| Latency with ready sources | 6 cycles, 7 for a same-bank pair | asserted | asserted on every such micro-op in the locked bench | met |
| Pins and their order | as release 1.3 | \- | every pin in order on its edge, layer and place (pin list check) | met |
| Spare cells | islands within 20 um of every register, 1 to 2% of the cells | 1.86%, 18.71 um | 1.65% in 71 islands, every register within 18.54 um (target check) | met |
| Outline | 1.6 to 1 at 48% starting utilization | met | die 176.256 x 111.240 um, the same | met |
| Scan | 16 chains in 4 groups, staggered shift | met | every chain shifts, each group on its own edge, also with the routed delays (check-scan, check-scan-timed) | met |
| Memory BIST on the final netlist | passes | met | signature 6F0B529B15D0A6ED, no fail, also with the routed delays (check-bist-netlist, check-bist-timed) | met |
| Four-state reset | no control output unknown after reset | 0 failures | 0 failures of 3,880 checks (check-xreset) | met |
| DRC, LVS, routing | clean | 0 | 0 violations, LVS and routing clean | met |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100%; 27 and 20 | 100% and 100%; 27 of 30 and 20 of 20 | met |
| Release number | `CONFIG` [23:16] reads 0x14 | 0x13 | 0x0014041E read in the bench | met |

The macro views are typical only, so every figure that rests on them
(paths through the macros, macro power and the IR drop) is an estimate.

## Open

- The static IR figures hold for the bump sites of the integration notes;
  the chip must place every instance on those sites, or rerun the IR check
  with its own sites.
- The IR check counts each macro at the macro view's internal power plus
  the 1.8 mW per macro that the limits file adds as a fixed figure. The
  requirements give 1.8 mW at full rate, which at 1 GHz would be 2.0 mW;
  scaled so, release 1.4 would draw 121.55 mW with 2.25% on VDD, an
  estimate of the run record that the sign-off does not judge. The limits
  file also plans 96,000 cells where the specification says about 48,000;
  the design's 48,444 is within 1.5 times either.
- Capture power is not measured, and the timing models were read back only
  by the timer that wrote them.
- The change of `test_mode` with the clocks stopped is covered by the
  testbench's resets run on the netlists; the root multiplexers keep their
  consensus term for it, and only the constraints time the clock through
  one of its pins. That run also shifts and captures before a core reset;
  it passes because a chain is headed by the core reset synchronizer's
  output stage, so any shift of zeros resets the core at the capture edges.
  A test program that shifts other values into that stage must apply the
  core reset before it relies on the outputs.
- The register-port balance and the macro clock lead are made on placement
  wires with each side's routed rise measured on release 1.4's layouts,
  which moved by up to 8 ps between layouts; the clock report judges the
  routed tree and stops the flow when a layout misses a clock target. In
  run 27 the lead's lowest pin at SS is 41.8 ps, 6.8 ps above the window's
  bottom.
- The sign-off's power before release 1.4 counted the whole workload run;
  release 1.3's figure of 73.53 mW is not the four-issue case, and its
  power target does not hold in the window (108.64 mW).
- Mutants 2, 3 and 16 of the 30 over all modules survive the testbench and
  are argued, from the RTL, to be uncatchable
  ([record](runs/14_mutants.rst)).

## Building

You need the machine's `signoff` command, which is the project's sign-off,
OpenROAD, KLayout, Verilator and the tools that [tools/README.rst](tools/README.rst)
names for synthesis, placement and routing, simulation and equivalence, with
the ASAP7 platform of OpenROAD-flow-scripts under `FLOW_HOME`
(`/opt/orfs/flow` by default). The scripts import three Python packages
beyond the standard library, listed in
[scripts/python_packages.txt](scripts/python_packages.txt): matplotlib (the
drop maps of `make ir-reports`, part of `make signoff`), and numpy and scipy
(the drop split of `scripts/ir_split.py`, run by hand). `make python-deps`,
the first step of `make signoff`, checks them, installs a missing one with
pip, and fails naming any that cannot be installed. `build/` is best a link
to a folder under `/var/cache`, so that a checkout starts from an empty
build.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants through the sign-off command; synthesis; the flow through placement with its hard checks, floorplan IR and the floorplan and scan target check; equivalence of the placed netlist with the RTL; the early sign-off run on the placed layout |
| `make signoff` | The Python packages, every stage from the sources to GDS and views, the whole sign-off run, the project's own checks, the IR reports and the macro activity of the power window |
| `make macro-activity`, `make macro-activity-fault` | Every macro's read and write enables and clock in every cycle of the sign-off run's power window; the fault run must fail on a read enable at half duty |
| `make path-classes` | The worst setup path of each path class and the worst hold of each mode, at SS and FF, on the routed layout |
| `make eco ECO_NAME=NAME` | A metal-only ECO on the spare cells of `build/flow/6_final.odb` from `eco/koshi_iex_NAME.edit` (and, for a change of function, `eco/koshi_iex_NAME.patch`): the spare edit, the equivalence proof, the traced chains, views, clock report, target check, own checks and IR reports of the patched layout, in `build/NAME` |
| `make eco-faults` | Each stop of the ECO stage on its bad input (a spare that the layout lacks, missing violation report, unrouted touched net, moved cell, an edit list that changes the function), on the main line's layout with trial edit lists from `make eco-trial-edits`, passing only if each fails |
| `make bench` | The twelve testbench runs on the RTL |
| `make synth` | Synthesis to `build/synth/koshi_iex.v` |
| `make layout-place`, `make layout` | The flow through placement; through routing, the ECO rounds and their hold report, GDS, the hand-off views in `build/views` and the clock report |
| `make views` | The hand-off views from the final database: GDS, netlist, LEF abstract, Liberty and SPEF of each corner, SDC of each mode, scan definition, with the abstract check and the comparison of each model with flat timing |
| `make ir-reports` | The IR reports of both modes in `build/views/ir`, each with a drop map of each net: the functional one from the sign-off run's IR check, the shift one from the shift IR check; part of `make signoff` |
| `make check-own` | Scan shift and BIST on the final netlist without delays and with the routed delays, four-state reset, shift IR and SLVT share |
| `make python-deps`, `make python-deps-fault` | The Python packages of the scripts, installed where missing; the fault run must fail on a package that cannot be installed |
| `make check-targets-final` | The spare islands and the chains on the routed layout; part of `make layout` |
| `make flow-faults` | The ECO hold report, the clock report (each of its new targets) and the views checks, each on a bad setting, passing only if each fails |
| `make census-faults` | The hold-cell census, the area target, the power split and the pin list check, each on its bad input, passing only if each fails |
| `make spare-eco SPARE_ECO_EDITS=FILE` | A metal-only ECO on the spare cells of the final layout (integration notes, section "Metal-only ECO on spare cells") |
| `make check-own-faults` | Each own check on its bad input in `tests/cases/`, passing only if each fails |

The timed scan shift and BIST checks annotate the final netlist with the
delays of the final layout and the parasitics of the hand-off views, read at
their late values at the slow corner and their early values at the fast
corner. Any timing check violation fails them, except on the first flop of a
two-flop synchronizer, whose input is asynchronous. The checks on a scan
flop's data, scan and enable inputs count only while that input is selected.

Each layout stage reruns only when the content of its inputs changes.
`build/` is made afresh, so a clean checkout rebuilds every result.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file |
| `tb/`, `model/` | The testbench, the macro model and the reference model; `tb/netlist/` holds the netlist benches of the own checks |
| `doc/` | Specification (`plan.rst`), interface, integration notes, design review, release notes |
| `constraints/` | SDC for the func, shift and capture modes and for the flow |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts |
| `scripts/`, `tests/cases/` | The project's own checks and their bad inputs |
| `tools/` | Everything that names a particular tool |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | The runs table, run records and the layout picture |
