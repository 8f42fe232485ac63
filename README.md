# Koshi-IEX

Koshi-IEX is the integer issue-and-execute slice of an out-of-order server
core. It takes up to four 96-bit micro-ops a cycle from rename on a credit
link, holds them in a 30-entry compacting, age-ordered issue queue, issues
up to four a cycle to four 64-bit ALU lanes in two clusters, and drives four
result and completion buses. Each cluster reads its own copy of the
256-entry physical register file, held in four 64x64 macros, and each lane
keeps its payloads in one more macro, twelve macros in all, tested by one
memory BIST controller. The block is built flat in ASAP7 at 1 GHz with full
scan in four staggered shift groups, in two outlines of one netlist: outline
A (176.256 by 111.240 um), the main layout, and outline B (156.384 by
125.280 um) for a core floorplan that gives the block less width.

![Routed layout of outline A](runs/layout.png)

The routed layout of outline A (run 30). The twelve macros stand in four
columns, each with an M7 band beside it that the top level keeps for its
buses, the queue fills the middle third and a cluster lies on each side.
Outline B's layout (run 31) is [runs/outline_b.png](runs/outline_b.png).

## Targets and results

Outline A's figures come from run 30 and outline B's from run 31, the
layouts of release 1.7 made by the flow at commit 12e98fd: each outline's
whole sign-off run, the project's own checks and the flow's reports on the
same layout. Every target is met in both outlines. Figures that rest on the
typical-only macro views (macro paths, power, IR drop) are estimates.

| Target | Specification | Outline A (run 30) | Outline B (run 31) |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 1.000 ns | 1.000 ns | 1.000 ns |
| Setup at SS, every mode | at least +20 ps | +45.3 ps | +28.0 ps |
| Hold at SS and FF, every mode | at least +6 ps beyond the 8 ps uncertainty | +9.0 ps | +9.2 ps |
| Port budgets | 445, 555, 500 ps and 5 ns; test ports, `scan_en` among them, 500 ps | met | met |
| Power in the four-issue window, 2.0 mW a macro | A: 126.8 mW, B: 125.2 mW at most | 120.68 mW | 120.10 mW |
| Functional static IR | 2.4% in the window (3% at 1.25 times its power) | 2.29% VDD, 1.91% VSS | 2.12% VDD, 1.92% VSS |
| Shift static IR | 3%, at most 30% of scan flops switching | 0.223%, 13.78% | 0.234%, 13.78% |
| Capture static IR, one capture cycle | 3% per rail | 1.68% VDD, 1.35% VSS at 52.2 mW | 1.41% VDD, 1.24% VSS at 47.8 mW |
| SLVT share | at most 28% of cells | 11.01% | 12.10% |
| Scan | 16 chains in 4 groups, staggered shift | every chain shifts, also with routed delays | the same |
| Memory BIST on the final netlist | passes | passes, also with routed delays | the same |
| Four-state reset | no control output unknown | 0 failures of 3,880 checks | the same |
| Throughput on independent work | 4 issues a cycle | 4.000 | 4.000 |
| Latency with ready sources | at most 7 cycles | 6, 7 for a same-bank pair, asserted in the bench | the same |
| Progress | every queued micro-op completes | a same-bank pair completes under a load every second cycle on its lane, in the bench | the same |
| Outline | A: 1.6 to 1; B: 1.25 to 1 within 1%; 19,500 to 19,700 um2 | 1.584, 19,606.7 um2 | 1.248, 19,591.8 um2 |
| M7 bands | a third of outline A's M7 tracks (918) | 33.8% of the width | 38.1% of the width |
| DRC, LVS, routing | clean | clean | clean |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100%; 27 of 30, 20 of 20 | the same |
| Release number | `CONFIG` [23:16] reads the release | 0x17 | 0x17 |

[runs/README.rst](runs/README.rst) has the runs table, and the run record
[Outline B](runs/22_outline_b.rst) sets both outlines side by side.

## Status

**Release 1.7, commit e40f7f3, both outlines signed off.** From a clean
checkout of e40f7f3, `make signoff` rebuilt both layouts of runs 30 and 31
byte for byte and ended with exit status 0, SIGNOFF PASS for both outlines
and the own checks 8 of 8 on each, and both release runs on that build
ended in SIGNOFF PASS (run record [Release 1.7](runs/26_release_1_7.rst)).
Release 1.7 mends two faults of release 1.6. A same-bank pair now waits in
register read while a load holds its lane, so it completes while its lane
takes a load every second cycle, where it was replayed at every attempt
before. `scan_en` is timed at sign-off in `capture`, where it was constant
in every mode. Both outlines were laid out again from the new RTL with the
flow of release 1.6. Outline B's hand-off views carry the cell name
`koshi_iex_b`. The release notes are [doc/release.rst](doc/release.rst).
The metal-only ECO stage (`make eco`) stays in the tree for a later change
of function; its last use on a release, the patch of release 1.2, runs at
commit 95d0c97.

## Open

- Each outline's static drop holds for its own bump sites alone. The chip
  must place every instance on them, or rerun the IR check with its own
  sites ([integration notes](doc/integration.rst#bump-sites), section
  "Bump sites"). Outline B's outer pads overhang its side edges by 4.8 um.
- The timing models were read back only by the timer that wrote them, and
  they carry no arc of `scan_en`, whose setup and hold at the pins the
  integration notes (section "Scan") and the capture constraints give.
- Capture power and drop rest on eight pseudo-random patterns, not the
  chip's test patterns, and the peak current of the capture edge is not
  analysed ([record](runs/24_capture_power.rst)).
- One chain is headed by the core reset synchronizer's output stage. A test
  program that shifts other values than zeros into it must apply the core
  reset before it relies on the outputs.
- Mutants 2, 3 and 16 of 30 survive the testbench and are argued to be
  uncatchable ([record](runs/14_mutants.rst)).

Nothing is pending in either sign-off run.

## Building

You need the machine's sign-off command `signoff`, OpenROAD, KLayout,
Verilator and Python 3, the ASAP7 platform of OpenROAD-flow-scripts under
`FLOW_HOME` (`/opt/orfs/flow` by default), and the tools for synthesis,
placement and routing, simulation and equivalence that
[tools/README.rst](tools/README.rst) names with their versions.
`make python-deps` installs the Python packages of
[scripts/python_packages.txt](scripts/python_packages.txt). Link `build/`
to an empty folder under `/var/cache`, so that a checkout starts from an
empty build.

| Command | What it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls: the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, both outlines through placement with their floorplan IR and target checks, and outline A's equivalence and early sign-off run |
| `make signoff` | Rebuilds both outlines from the sources to GDS and views and signs them off, with the own checks and IR reports, logging to `build/logs/signoff_a.log` and `signoff_b.log` |
| `make bench` | The testbench on the RTL |
| `make OUTLINE=b layout` | Outline B's layout and hand-off views in `build/b` |

The guide to every target is the integration notes, section
[Building and checking](doc/integration.rst#building-and-checking).
