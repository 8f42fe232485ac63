# Koshi-IEX

Koshi-IEX is the integer issue-and-execute slice of an out-of-order server
core. It takes up to four 96-bit micro-ops a cycle from rename on a credit
link, holds them in a 30-entry compacting, age-ordered issue queue, issues
up to four a cycle to four 64-bit ALU lanes in two clusters, and drives four
result and completion buses. Each cluster reads its own copy of the
256-entry physical register file, held in four 64x64 macros, and each lane
keeps its payloads in one more macro, twelve macros in all, tested by one
memory BIST controller. The block is built flat in ASAP7 at 900 MHz with
full scan in four staggered shift groups.

![Routed layout](runs/layout.png)

The picture is the routed layout of run 14, release 1.2: release 1.1's
layout with its metal-only ECO. The twelve macros stand in four columns,
each with an M7 band beside it that the top level keeps for its buses, the
queue fills the middle third and a cluster lies on each side.

**Status: release 1.2, signed off** ([doc/release.rst](doc/release.rst)).
Release 1.2 is commit 95d0c97. `make signoff` from a clean checkout of it
ended with exit code 0: SIGNOFF PASS for release 1.1's layout (29 passed)
and for release 1.2's (30 passed, frozen and record included), and all
seven own checks passing on each layout; `signoff run
signoff/koshi_iex_eco1.toml --release` on that build ended in SIGNOFF PASS
(30 passed) ([record](runs/17_release_1_2.rst)). Release 1.2 adds the release number
to `CONFIG` and `ERROR_CAUSE` bit 3 for unmapped register accesses, in
metal alone on the spare cells of release 1.1. `make eco` builds it from
the committed patch and edit list in [eco/](eco), and its whole sign-off
run with `signoff/koshi_iex_eco1.toml` in the work tree (run 14) ended in
SIGNOFF PASS with 29 checks passing, frozen included, and all seven own
checks passed on the patched layout
([excerpt](runs/excerpts/signoff_run14.txt)). Release 1.1 is
commit afca54a and release 1.0 commit 293e25c; `make signoff` rebuilds and
signs off release 1.1 and release 1.2 from one checkout. The RTL of the
main line is frozen at commit 79e81c5, and the ECO's RTL change stands as a
patch. Nothing is listed in [signoff/pending](signoff/pending). What stays
open is listed under "Open" below.

## Targets and results

Figures come from run 14, release 1.2: the patched layout that `make eco`
made from release 1.1's rebuilt layout (run 12, the flow at commit eb6f592)
at commit 3b568cc with the changes of the release commit, judged by the
sign-off command with `signoff/koshi_iex_eco1.toml` and by the project's
own checks and the stage's reports on the same layout, unless the row
names another run. Release 1.1's figures are in
[runs/16_release_1_1.rst](runs/16_release_1_1.rst).
[runs/README.rst](runs/README.rst) has the runs table and a record of each
run that decided something.

| Target | Specification | Measured (run 14) | Status |
|---|---|---|---|
| Throughput on independent work | 4.0 issues a cycle | 4.000 (`test=workload`) | met |
| Latency with ready sources | 6 cycles, 7 for a same-bank pair | asserted on every such micro-op in the bench | met |
| Clock at SS, 0.63 V, 100 C | 1.111 ns | setup slack +40.7 ps at SS, the worst of every mode and corner | met |
| Hold, slow and fast corners, every mode | 0 ps or more with 8 ps uncertainty, and the plan's 6 ps block margin | worst +17.4 ps (shift and capture, FF); func +24.8 ps; the new scan links +34.6 and +40.1 ps (shift, FF) | met |
| Port budgets and port skew | 445, 555, 500 ps and 5 ns, from the mean clock arrival | constraints checked by the sign-off sdc check; port register skew within the limit (clocks 30 of 30) | met |
| Register-port clock | in shift within 20 ps of group 0's mean, each group's skew within 30 ps; in func within 20 ps of the core mean | 2.1 ps (SS) and 6.8 ps (FF) at most from group 0's mean, group skew 14.5 ps at most; 3.4 ps at most from the core mean ([record](runs/15_clocks_1_1.rst)) | met |
| Macro clock lead | 50 ps within 15 ps, SS and FF | 42.8 ps (SS), 44.4 ps (FF) mean, every pin within | met |
| Cells | about 48,000 | 47,761 after synthesis of the patched RTL at depth 30; 63,604 placed, of them 1,064 spare cells | met |
| Spare cells | islands within about 20 um of every register, 1 to 2% of the cells | 1,049 unused after the ECO, 1.65% of the cells, every register within 18.42 um of an island with unused spares (check-targets-final on the patched layout) | met |
| SLVT share | at most 28% of cells | 3.73% of the patched netlist's 62,555 design cells (check-slvt) | met |
| Functional static IR | 3% at 1.25 times the workload power (2.4% at it) | 1.99% VDD, 1.67% VSS at 102.8 mW (estimate: typical-only macro view) | met |
| Shift static IR | 3%, at most 30% of scan flops switching | 0.211% VDD, 0.157% VSS at 5.74 mW, 13.78% switching (check-shift-ir) | met |
| Shift hold on the scan-in pins, no functional setup lost | closed | no test-mode round needs a cell; functional WNS +25.7 ps with and without the test-mode rounds (ECO hold report) | met |
| Scan | 16 chains in 4 groups, staggered shift | every chain shifts, each group on its own edge (check-scan), also with the routed delays at SS and FF and no timing check violation (check-scan-timed) | met |
| Memory BIST on the final netlist | passes | signature 6F0B529B15D0A6ED, no fail (check-bist-netlist), the same with the routed delays at SS and FF and no timing check violation outside the synchronizers' first flops (check-bist-timed) | met |
| Four-state reset | no control output unknown after reset | 0 failures of 3,880 checks, scan outputs included (check-xreset) | met |
| Outline | 1.6 to 1 at 48% starting utilization | die 176.256 x 111.240 um (19,606.7 um2), core 174.528 x 109.080 um, 48.2% | met |
| DRC, LVS, routing | clean | 0 violations | met |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; 27 of 30 and 20 of 20 in the whole run, which counts the extra bench run | met |
| Release number (release 1.2) | `CONFIG` [23:16] reads 0x12 | 0x0012041E read in the patched bench, on the RTL and on both netlists (bench, gatesim) | met |
| Unmapped accesses (release 1.2) | `ERROR_CAUSE` bit 3, write one to clear, core reset only, not a protocol error | every unmapped class, the clear, both resets alone and in traffic, and the first cycle after each reset, in the patched bench; the patched netlist proved equal to the patched RTL (make eco, sign-off equiv and rtl) | met |
| Metal-only ECO | no cell added, removed, resized or moved; at most 60 nets rerouted; spares within reach of what they drive | 0, 0, 0, 0; 50 nets; 13 spare cells and a tie cell of islands 59 and 60, each within 7.3 um of the cells it drives (frozen check, eco_edit_report) | met |

The macro views are typical only, so every figure that rests on them
(paths through the macros, macro power and the IR drop) is an estimate.

## Open

- The static IR figures hold for bump rows 5.62 um above the block's south
  edge and bump columns 13.13 um from its west edge; the integration notes
  require the chip to place every instance on those sites, or to rerun the
  IR check with its own sites.
- The IR check counts each macro at 6.84 mW: the 5.04 mW of the macro
  view's internal power at the workload and the 1.8 mW per macro that the
  limits file adds. The limits file also plans 96,000 cells where the
  specification says about 48,000; the design's 47,735 is within 1.5 times
  either.
- Capture power is not measured, and the timing models were read back only
  by the timer that wrote them.
- The register clock insertion (498.5 ps at SS) and its 3,764 hold buffers
  stay, since the base layers are frozen; the clock network takes 3.49 mW
  of the 102.8 mW workload power, and the OCV on its divergent part is not
  measured.
- The ECO's frozen check keeps M8, M9, V7 and V8. M1 is not listed because
  the check counts the landing of each new V1 via as an M1 change; neither
  layout has an M1 wire.
- The register-port balance has no allowance for routing and one delay
  cell; the clock report stops the flow when a layout misses a clock target.
- Mutants 2, 3 and 16 of the 30 over all modules survive the testbench
  and are argued, from the RTL, to be uncatchable
  ([record](runs/14_mutants.rst)). Mutant 104 of the control logic is
  caught only by an extra bench run, which a release run does not count
  (the bars of 26 and 14 are met either way).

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
| `make ci` | The test command: lock, design, bench, coverage and mutants through the sign-off command; the patched copy of release 1.2 with its bench (`make eco-bench`); synthesis; the flow through placement with its hard checks, floorplan IR and the floorplan and scan target check; equivalence of the placed netlist with the RTL; the early sign-off run on the placed layout |
| `make signoff` | The Python packages, every stage of release 1.1 from the sources to GDS and views, the ECO stage of release 1.2, and for each layout the whole sign-off run, the project's own checks and the IR reports |
| `make eco` | Release 1.2 from `build/flow/6_final.odb`: the patched sources, their synthesis, the spare edit, the equivalence proof, the traced chains, views, clock report, target check, own checks and IR reports of the patched layout, in `build/eco1` |
| `make eco-faults` | Each stop of the ECO stage on its bad input (missing violation report, unrouted touched net, moved cell, an edit list that changes the function), passing only if each fails |
| `make bench` | The twelve testbench runs on the RTL |
| `make synth` | Synthesis to `build/synth/koshi_iex.v` |
| `make layout-place`, `make layout` | The flow through placement; through routing, the ECO rounds and their hold report, GDS, the hand-off views in `build/views` and the clock report |
| `make views` | The hand-off views from the final database: GDS, netlist, LEF abstract, Liberty and SPEF of each corner, SDC of each mode, scan definition, with the abstract check and the comparison of each model with flat timing |
| `make ir-reports` | The IR reports of both modes in `build/views/ir`: the functional one from the sign-off run's IR check with a drop map of each net, the shift one from the shift IR check; part of `make signoff` |
| `make check-own` | Scan shift and BIST on the final netlist without delays and with the routed delays, four-state reset, shift IR and SLVT share |
| `make python-deps`, `make python-deps-fault` | The Python packages of the scripts, installed where missing; the fault run must fail on a package that cannot be installed |
| `make check-targets-final` | The spare islands and the chains on the routed layout; part of `make layout` |
| `make flow-faults` | The ECO hold report, the clock report and the views checks, each on a bad setting, passing only if each fails |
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
