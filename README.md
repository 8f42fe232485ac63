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
125.280 um, 1.25 to 1 at the same area) for a core floorplan that gives the
block less width.

![Routed layout](runs/layout.png)

The picture is the routed layout of outline A, run 27. The twelve macros
stand in four columns, each with an M7 band beside it that the top level
keeps for its buses, the queue fills the middle third and a cluster lies on
each side. Outline B's layout (run 29) is [runs/outline_b.png](runs/outline_b.png).

**Status: release 1.5, outline A and outline B, both signed off: commit
7eff973, SIGNOFF PASS for both from a clean build and from the release
runs** ([doc/release.rst](doc/release.rst)).
Release 1.5 keeps release 1.4's function and its layout, outline A, and
adds outline B. The limits now add 2.0 mW to each macro at 1 GHz, and
outline A's run 27 was signed off again under them: SIGNOFF PASS with every
goal met, 121.55 mW in the four-issue window and 2.25% drop on VDD. Outline
B's final layout, run 29, made by the same stage scripts with its own
settings, ended in SIGNOFF PASS with every goal met (setup +29.3 ps, hold
+10.1 ps, 121.18 mW, 2.15% drop), the own checks 7 of 7, the clock report 9
of 9 at each corner and the target check 87 of 87. Its hand-off views carry
the cell name `koshi_iex_b`. Release 1.4 (commit a51b5ff) is the last
release with outline A alone; release 1.3 (commit ab925ca) is the 900 MHz
part. Earlier releases rebuild from their commits (release notes, section
"Rebuilding an earlier release"). The open items are listed under "Open"
below; `tb/pending` is the sign-off's list of open items, and its one row
lets every item stand open. `make signoff` from a clean checkout of the
release commit 7eff973 rebuilt both outlines' final DEFs byte for byte and
ended with exit status 0 and SIGNOFF PASS for both (29 checks each, the
record among them), the own checks 7 of 7 on each, and the IR reports of
both modes; `signoff run signoff/koshi_iex.toml --release` and `signoff run
signoff/koshi_iex_b.toml --release` on that build ended in SIGNOFF PASS. The
run record [Release 1.5](runs/23_release_1_5.rst) gives both.

## Targets and results

Figures come from the whole sign-off run of each outline under release
1.5's limits in the work tree (outline A: run 27, flow at commit 6cded22,
rebuilt byte for byte by the flow of release 1.5; outline B: run 29, flow at
commit 24e79bd), and from the project's own checks and the flow's reports on
the same layouts, unless the row names another source.
[runs/README.rst](runs/README.rst) has the runs table, and the run record
[Outline B](runs/22_outline_b.rst) gives outline B's layouts and both
outlines side by side.

| Target | Specification | Outline A (run 27) | Outline B (run 29) | Status |
|---|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 1.000 ns in every functional mode, the bench and the power check | 1.000 ns (sign-off goal on `period_ns`) | 1.000 ns (sign-off goal) | met |
| Setup at SS, every mode | at least +20 ps | +52.7 ps (sign-off goal) | +29.3 ps (sign-off goal) | met |
| Hold, SS and FF, every mode | at least +6 ps beyond the 8 ps uncertainty | +9.1 ps (sign-off goal) | +10.1 ps (sign-off goal) | met |
| Power in the four-issue window, 2.0 mW a macro | A: at most 126.8 mW (release 1.4); B: at most 3% above A's, 125.2 mW | 121.55 mW (sign-off goal) | 121.18 mW, -0.3% (sign-off goal) | met |
| Functional static IR | 2.4% in the window, every macro read and written each cycle | 2.25% VDD, 1.90% VSS | 2.15% VDD, 1.90% VSS | met |
| Floorplan IR | 3% at 1.25 times the window power with 2.0 mW a macro (151.9 mW) | 2.85% | 2.69% | met |
| Shift static IR | 3%, at most 30% of scan flops switching | 0.185% at 5.92 mW, 13.78% switching | 0.184% at 5.79 mW, 13.78% switching (check-shift-ir) | met |
| SLVT share | at most 28% of cells | 15.66% | 9.60% (check-slvt) | met |
| Standard-cell area | A: at most 8% above release 1.3's; B: at most 3% above A's | 7,704.76 um2 | 7,672.27 um2, -0.42% (target check) | met |
| Hold cells of the flow | at most 1,880 | 995 | 895 (target check) | met |
| Register clock insertion | mean of `clk` in func at SS at most 350 ps | 313.8 ps (192.4 ps at FF) | 301.2 ps (184.0 ps at FF) (clock report) | met |
| Scan group skew in shift | each group within 30 ps | 10.6 ps at most | 10.9 ps at most (clock report) | met |
| Register-port clock | within 20 ps of group 0's mean in shift and of the core mean in func | 2.9 / 1.8 ps (SS), 2.3 / 10.7 ps (FF) | 3.2 / 15.0 ps (SS), 1.1 / 2.9 ps (FF) | met |
| Macro clock lead | 35 to 65 ps at SS, 15 to 65 ps at FF, on the routed tree; macro input hold at FF at least 6 ps | 41.8 to 48.8 ps, 25.3 to 30.0 ps | 41.6 to 62.6 ps, 21.0 to 38.5 ps, input hold met (clock report) | met |
| Port budgets and port skew | 445, 555, 500 ps and 5 ns, from the mean clock arrival | met (sign-off sdc and clocks checks) | met (sign-off sdc and clocks checks) | met |
| Throughput on independent work | 4.0 issues a cycle | 4.000 (`test=workload`, locked bench) | 4.000 | met |
| Latency with ready sources | 6 cycles, 7 for a same-bank pair | asserted in the locked bench | asserted | met |
| Outline | A: 1.6 to 1; B: 1.25 to 1 within 1%, die 19,500 to 19,700 um2 | 176.256 x 111.240 um, 1.584, 19,606.7 um2 | 156.384 x 125.280 um, 1.248, 19,591.8 um2 (sign-off goal, target check) | met |
| M7 bands | a third of outline A's M7 tracks, 918, in bands of at most 20 um | 918 tracks, 33.8% of the width | 918 tracks, 38.1% of the width (target check) | met |
| Pins and their order | as release 1.3, each interface on its edge in outline A's order | every pin in order on its edge, layer and place (pin list check) | the same order on every edge (pin order check); every pin on its place in outline B's list (pin list check) | met |
| Spare cells | islands within 20 um of every register, 1 to 2% of the cells; ECO stops on bad input | 1.65% in 71 islands, 18.54 um | 1.74% in 75 islands, 18.17 um; `make OUTLINE=b eco-faults` passed | met |
| Scan | 16 chains in 4 groups, staggered shift | every chain shifts, also with the routed delays | the same (check-scan, check-scan-timed) | met |
| Memory BIST on the final netlist | passes | signature 6F0B529B15D0A6ED, also with the routed delays | the same (check-bist-netlist, check-bist-timed) | met |
| Four-state reset | no control output unknown after reset | 0 failures of 3,880 checks | 0 failures of 3,880 checks (check-xreset) | met |
| DRC, LVS, routing | clean | 0 violations, LVS and routing clean | the same | met |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; 27 of 30 and 20 of 20 | the same | met |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC | cell `koshi_iex` | cell `koshi_iex_b`, each view equal to the signed-off one but for the name (`make OUTLINE=b handoff`) | met |
| Release number | `CONFIG` [23:16] reads 0x14 | 0x0014041E read in the bench | the same netlist | met |

The macro views are typical only, so every figure that rests on them
(paths through the macros, macro power and the IR drop) is an estimate.
Release 1.4's own figures, with 1.8 mW a macro, are in its release notes.

## Open

- The static IR figures of each outline hold for its bump sites in the
  integration notes; the chip must place every instance on those sites,
  with the rails as listed, or rerun the IR check with its own sites.
  Outline B's sites ask a place on the chip's 50 um grid, and its outer
  pads overhang its side edges by 4.8 um.
- Outline B's macro clock lead at SS reaches 62.6 ps, 2.4 ps under the
  window's top, because its tree used outline A's routed rises; the
  outline's settings record its own rises for a later layout. The clock
  report judges the routed tree and stops the flow when a layout misses a
  clock target.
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
(`/opt/orfs/flow` by default). The scripts import four Python packages
beyond the standard library, listed in
[scripts/python_packages.txt](scripts/python_packages.txt): matplotlib (the
drop maps of `make ir-reports`, part of `make signoff`), and numpy and scipy
(the drop split of `scripts/ir_split.py`, run by hand), and klayout (the hand-off views of `make handoff`). `make python-deps`,
the first step of `make signoff`, checks them, installs a missing one with
pip, and fails naming any that cannot be installed. `build/` is best a link
to a folder under `/var/cache`, so that a checkout starts from an empty
build.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants through the sign-off command; synthesis; outline A's flow through placement with its hard checks, floorplan IR and the floorplan and scan target check; equivalence of the placed netlist with the RTL; the early sign-off run on the placed layout; outline B through placement with its floorplan IR and target check |
| `make signoff` | The Python packages and synthesis, then both outlines side by side, each from every stage to GDS and views, its whole sign-off run, the project's own checks, the IR reports and the macro activity of the power window, with its output in `build/logs/signoff_a.log` and `signoff_b.log` |
| `make OUTLINE=b TARGET` | Any target below on outline B, in `build/b` with `signoff/koshi_iex_b.toml`; `make OUTLINE=b signoff-outline` is outline B's part of `make signoff`. Without `OUTLINE` a target takes outline A in `build` |
| `make OUTLINE=b handoff`, `handoff-fault` | Outline B's hand-off views renamed to `koshi_iex_b` in `build/b/views/handoff`, each compared with the signed-off view; part of `make OUTLINE=b layout`. The fault run must fail on a changed timing value and on a moved wire |
| `make check-pin-order`, `make pin-list` | Every edge's pins in outline A's order; the outline's pin list written from its abstract, by hand, once |
| `make macro-activity`, `make macro-activity-fault` | Every macro's read and write enables and clock in every cycle of the sign-off run's power window; the fault run must fail on a read enable at half duty |
| `make path-classes` | The worst setup path of each path class and the worst hold of each mode, at SS and FF, on the routed layout |
| `make eco ECO_NAME=NAME` | A metal-only ECO on the spare cells of the outline's `6_final.odb` from `eco/koshi_iex_NAME.edit` (and, for a change of function, `eco/koshi_iex_NAME.patch`): the spare edit, the equivalence proof, the traced chains, views, clock report, target check, own checks and IR reports of the patched layout, in `build/NAME` (outline B: `build/b/NAME`) |
| `make eco-faults` | Each stop of the ECO stage on its bad input (a spare that the layout lacks, missing violation report, unrouted touched net, moved cell, an edit list that changes the function), on the outline's layout with trial edit lists that `make eco-trial-edits` wrote from its own spares (`tests/eco`, `tests/eco/outline_b`), passing only if each fails |
| `make bench` | The twelve testbench runs on the RTL |
| `make synth` | Synthesis to `build/synth/koshi_iex.v` |
| `make layout-place`, `make layout` | The flow through placement; through routing, the ECO rounds and their hold report, GDS, the hand-off views in `build/views` and the clock report |
| `make views` | The hand-off views from the final database: GDS, netlist, LEF abstract, Liberty and SPEF of each corner, SDC of each mode, scan definition, with the abstract check and the comparison of each model with flat timing |
| `make ir-reports` | The IR reports of both modes in `build/views/ir`, each with a drop map of each net: the functional one from the sign-off run's IR check, the shift one from the shift IR check; part of `make signoff` |
| `make check-own` | Scan shift and BIST on the final netlist without delays and with the routed delays, four-state reset, shift IR and SLVT share |
| `make python-deps`, `make python-deps-fault` | The Python packages of the scripts, installed where missing; the fault run must fail on a package that cannot be installed |
| `make check-targets-final` | The spare islands and the chains on the routed layout; part of `make layout` |
| `make flow-faults` | The ECO hold report, the clock report (each of its new targets), the views checks and the floorplan IR stage, each on a bad setting, passing only if each fails |
| `make check-targets-outline-fault` | The target check on outline settings with another aspect and more M7 bus tracks, passing only if it fails |
| `make census-faults` | The hold-cell census, the area target, the power split, the pin list check and the pin order check, each on its bad input, passing only if each fails |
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
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts; `flow/settings` by stage, `flow/outlines` each outline's own settings |
| `scripts/`, `tests/cases/` | The project's own checks and their bad inputs |
| `tools/` | Everything that names a particular tool |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | The runs table, run records, the layout pictures of both outlines and the drop maps |
