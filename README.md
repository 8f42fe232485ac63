# Koshi-IEX

Koshi-IEX is the integer issue-and-execute slice of an out-of-order server
core. It takes up to four 96-bit micro-ops a cycle from rename on a credit
link, holds them in a 30-entry compacting, age-ordered issue queue, issues
up to four a cycle to four 64-bit ALU lanes in two clusters, and drives four
result and completion buses. Each cluster reads its own copy of the
256-entry physical register file, held in four 64x64 macros, and each lane
keeps its payloads in one more macro, twelve macros in all. One memory BIST
controller tests them. The block is built flat in ASAP7 at 900 MHz with full
scan in four staggered shift groups.

![Placed layout](runs/layout.png)

The picture is the placed layout of run 3 (commit 68ffc36): the twelve
macros in four columns, the M7 bands kept free for the top level, and the
queue in the middle third.

## Targets and results

Measured figures name their run in [runs/README.rst](runs/README.rst) and
the commit it was made from.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput on independent work | 4.0 issues a cycle | 4.000 | bench `test=workload`, 79e81c5 |
| Latency, ready sources | 6 cycles (7 for a same-bank pair) | 6 (7), asserted in `test=bypass` | 79e81c5 |
| Cells | about 48,000 | 47,926 at depth 30 | run 1, fbecb2d |
| Clock, SS 0.63 V 100 C | 1.111 ns | placed, after clock tree: WNS +28 ps (estimate); global route: -156 ps | runs 3 and 4, 68ffc36 |
| Setup and hold uncertainty | 33 ps, 8 ps | in every mode's constraints | 4c4c51f |
| Port budgets | 445, 555, 500 ps and 5 ns | constraints against the mean clock arrival; early sign-off passes | 68ffc36 |
| SLVT share | at most 28% of cells | 6.9% after synthesis, about 5% after the tree | runs 1 and 3 |
| Functional static IR | 3% at 1.25 times power | 2.36% on the floorplan (estimate) | run 3 |
| Shift static IR | 3%, at most 30% of scan flops switching | not measured yet | open |
| Scan groups | equal shares, none above 30% | 1,485 / 1,445 / 1,301 / 1,320 flops (26.8% largest) | run 3 |
| Memory BIST | passes in simulation on the final netlist | passes on the RTL (signature 6F0B529B15D0A6ED) | bench `test=bist` |
| Outline | 1.6 to 1 at 48% | 174.5 x 109.1 um core, 48.2% | run 3 |

## What is closed and what is open

Closed: the RTL of every unit at full size, the specification and interface
documents, the reference model and the twelve-run testbench (passing through
the sign-off command's bench check), constraints for the three modes and for
the flow, synthesis, the floorplan, power grid, scan stitching, placement and
the clock tree.

Open: routing closure (the wakeup loop misses setup at global route under
congestion in the middle third), the GDS, the hand-off views, the whole
sign-off run, coverage and mutant bars, and the project's own sign-off
scripts (scan shift, four-state reset, shift IR, SLVT share, BIST on the
final netlist). The design is not signed off. Open items stand in
[signoff/pending](signoff/pending).

## Building

You need the machine's `signoff` command, which is the project's sign-off,
OpenROAD, KLayout, Verilator and the four tools named in
[tools/README.rst](tools/README.rst), with the ASAP7 platform of
OpenROAD-flow-scripts under `FLOW_HOME` (`/opt/orfs/flow` by default).

| Command | What it does |
|---|---|
| `make ci` | The test command: bench and mutants through the sign-off command, synthesis, the flow through placement with its hard checks, the floorplan and scan target check, equivalence of the placed netlist and the early sign-off run |
| `make bench` | The twelve testbench runs on the RTL |
| `make synth` | Synthesis to `build/synth/koshi_iex.v` |
| `make layout-place` | Floorplan, power grid, floorplan IR, placement, picture and target check |
| `make cts`, `make route`, `make finish`, `make views` | Clock tree, routing, final database and GDS, hand-off views |
| `make equiv` | Equivalence of the placed netlist with the RTL |

Each layout stage reruns only when the content of its inputs changes.
`build/` is made afresh by every rule, so a clean checkout rebuilds every
result.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file |
| `tb/`, `model/` | The testbench, the macro model and the reference model |
| `doc/` | Specification (`plan.rst`), interface, integration notes, design review |
| `constraints/` | SDC for the func, shift and capture modes and for the flow |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing and view scripts |
| `tools/` | Everything that names a particular tool |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | The runs table and a record of each run that decided something |
