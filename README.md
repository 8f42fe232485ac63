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

The picture is the routed layout of run 7: the twelve macros in four
columns under the M7 bands that the top level keeps for its buses, the queue
in the middle third and a cluster on each side.

**Status: not signed off.** The RTL is frozen at commit 79e81c5. The last
whole run of the sign-off command (run 7, commit f9d119c) passed every check
but static IR drop (27 checks passed, IR failed); the project's own
four-state reset check misses on the scan outputs, and shift hold is not
fixed on the scan-in pins alone as the plan asks. These stand in
[signoff/pending](signoff/pending) with their causes.

## Targets and results

Figures come from run 7 (the sign-off command at commit f9d119c on the
layout made by the flow at commit 1f953cd) unless the row names another run.
[runs/README.rst](runs/README.rst) has the runs table and a record of each
run that decided something.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Throughput on independent work | 4.0 issues a cycle | 4.000 (`test=workload`) | met |
| Latency with ready sources | 6 cycles, 7 for a same-bank pair | asserted on every such micro-op in the bench | met |
| Clock at SS, 0.63 V, 100 C | 1.111 ns | setup slack +41.1 ps at SS, every mode and corner | met |
| Hold, slow and fast corners, every mode | 0 ps or more, 8 ps uncertainty | hold slack +15.3 ps | met |
| Port budgets and port skew | 445, 555, 500 ps and 5 ns, from the mean clock arrival | constraints checked by the sign-off sdc check; port register skew within the limit (clocks 30 of 30) | met |
| Cells | about 48,000 | 47,735 after synthesis at depth 30 | met |
| SLVT share | at most 28% of cells | 8.9% of the final netlist (check-slvt) | met |
| Functional static IR | 3% at 1.25 times the workload power (2.4% at it) | 6.17% VDD, 4.80% VSS at 103 mW | **open** |
| Shift static IR | 3%, at most 30% of scan flops switching | 0.24%, 13.8% switching (check-shift-ir) | met |
| Scan | 16 chains in 4 groups, staggered shift | every chain shifts, each group on its own edge (check-scan), also with the routed delays at SS and FF and no timing check violation (check-scan-timed on the layout of run 7) | met |
| Memory BIST on the final netlist | passes | signature 6F0B529B15D0A6ED, no fail (check-bist-netlist), the same with the routed delays at SS and FF and no timing check violation outside the synchronizers' first flops (check-bist-timed on the layout of run 7) | met |
| Four-state reset | no control output unknown after reset | controls known; 7 scan outputs unknown in func (check-xreset) | **open** |
| Outline | 1.6 to 1 at 48% starting utilization | die 176.256 x 111.240 um, core 174.528 x 109.080 um, 48.2% | met |
| DRC, LVS, routing | clean | 0 violations | met |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; 26 of 30 and 19 of 20 | met |

The macro views are typical only, so every figure that rests on them
(paths through the macros, macro power and the IR drop) is an estimate.

## Building

You need the machine's `signoff` command, which is the project's sign-off,
OpenROAD, KLayout, Verilator and the tools that [tools/README.rst](tools/README.rst)
names for synthesis, placement and routing, simulation and equivalence, with
the ASAP7 platform of OpenROAD-flow-scripts under `FLOW_HOME`
(`/opt/orfs/flow` by default).

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants through the sign-off command; synthesis; the flow through placement with its hard checks, floorplan IR and the floorplan and scan target check; equivalence of the placed netlist with the RTL; the early sign-off run on the placed layout |
| `make signoff` | Every stage from the sources to GDS and views, the whole sign-off run, then the project's own checks |
| `make bench` | The twelve testbench runs on the RTL |
| `make synth` | Synthesis to `build/synth/koshi_iex.v` |
| `make layout-place`, `make layout` | The flow through placement; through routing, the ECO rounds, GDS and the hand-off views |
| `make check-own` | Scan shift and BIST on the final netlist without delays and with the routed delays, four-state reset, shift IR and SLVT share |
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
| `doc/` | Specification (`plan.rst`), interface, integration notes, design review |
| `constraints/` | SDC for the func, shift and capture modes and for the flow |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts |
| `scripts/`, `tests/cases/` | The project's own checks and their bad inputs |
| `tools/` | Everything that names a particular tool |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | The runs table, run records and the layout picture |
