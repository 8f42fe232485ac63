===========
Release 1.7
===========

Release 1.7 mends two faults of release 1.6 and lays out both outlines
again from the new netlist: run 30 is outline A's final layout and run 31
outline B's. This record gives the layout runs, their whole sign-off runs
and own checks in the work tree, and the verdicts of the clean build of the
release commit e40f7f3.

The two faults
--------------

A same-bank pair on a lane that takes a load return every second cycle
never completed while the loads went on. Each load held the lane in the
pair's first RF cycle, the pair was replayed, and it met the next load at
its next attempt: 1,499 replays in 3,000 cycles. A pair now waits in RF for
the hold to pass, and a load moves its word through operand register B, so
that the pair's first word can be parked in A in the load's OP cycle. The testbench's new phase "same-bank pair against a load every
second cycle" (``test=loads``) fails on every lane with the RTL of release
1.6 and passes with the new one.

``scan_en`` was constant in every sign-off mode, so no sign-off mode timed
it. ``capture`` now leaves it free with the test ports' budget of 0 to 500
ps after the mean register arrival of ``test_clk``.

``CONFIG`` reads ``0x17``, since the function changed.

Layout runs
-----------

Both outlines ran the flow unchanged from synthesis to the views. One
netlist serves both (49,212 cells after synthesis, 5,554 flops, SLVT 13.2%
of cells).

A first form of the queue's leave decision took a multiplexer of each of
replay, advance and the new wait by lane. Placement of outline A then read
-71.7 ps (TNS -4,490 ps), against -7.9 ps for release 1.6's netlist placed
by the same flow, on the path from the queue's tail register to the
compaction selects, whose first net had 24.8 fF and 272 ps of slew. The
form that takes one per-lane term (``read_done``) placed outline A at
-1.0 ps and outline B at 0.0 ps. The release bump of ``CONFIG`` then
changed the netlist once more.

==========================================  =======================  =======================
Figure (flow's own timer, SS)               Outline A (run 30)       Outline B (run 31)
==========================================  =======================  =======================
Placement, WNS / TNS                        -9.7 / -12.8 ps          -40.0 / -1,720 ps
After the tree and its repair, setup        +29.0 ps                 +31.6 ps
Routed, setup / hold before the ECO         +36.9 / +4.4 ps          +21.3 / -12.0 ps
Global route overflow (tracks), DRC         7,908, 0                 2,297, 0
Routed ECO, functional round                7 cells, hold +9.7 ps    5 cells, hold +9.2 ps
Capture and shift rounds                    nothing to repair        nothing to repair
Hold-fix cells (target at most 1,880)       1,206                    1,259
Standard-cell area (no spares, taps, fill)  7,743.12 um2             7,682.81 um2
==========================================  =======================  =======================

The capture round timed ``scan_en`` for the first time and found every end
at its hold margin already (+9.7 and +9.2 ps, the functional round's
figure).

Sign-off in the work tree
-------------------------

``signoff run signoff/koshi_iex.toml -j 8 --record`` on run 30 (13:28 to
14:13 UTC) and ``signoff run signoff/koshi_iex_b.toml -j 8 --record`` on
run 31 (13:32 to 14:13 UTC) both ended in SIGNOFF PASS with 28 checks and
every goal met, and wrote both outlines' figures to ``runs/signoff.csv``.
``runs/excerpts/release_1_7.txt`` holds the lines below.

::

    outline A  figures: ... cell_area_um2=7860.7 wire_length_um=7.0441e+05 power_mw=120.68 period_ns=1 setup_slack_ns=0.045322 hold_slack_ns=0.008986 timed_endpoints=41877 exceptions=27 ...
    outline A  PASS  ir   drop/VDD 2.2916 % (at most 2.4), drop/VSS 1.9061 %
    outline B  figures: ... cell_area_um2=7803.6 wire_length_um=6.4576e+05 power_mw=120.10 period_ns=1 setup_slack_ns=0.027998 hold_slack_ns=0.00915 timed_endpoints=41877 exceptions=27 ...
    outline B  PASS  ir   drop/VDD 2.1204 % (at most 2.4), drop/VSS 1.9167 %
    SIGNOFF PASS koshi_iex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS koshi_iex_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================================  =============  =============  =============  =============
Figure (sign-off)                           A, run 27      A, run 30      B, run 29      B, run 31
==========================================  =============  =============  =============  =============
Setup at SS, worst mode                     +52.7 ps       +45.3 ps       +29.3 ps       +28.0 ps
Setup at SS in ``capture``                  \-             +371.3 ps      \-             +658.7 ps
Hold at SS and FF, every mode               +9.1 ps        +9.0 ps        +10.1 ps       +9.2 ps
Power in the four-issue window              121.55 mW      120.68 mW      121.18 mW      120.10 mW
Functional drop VDD / VSS (at most 2.4%)    2.250 / 1.902  2.292 / 1.906  2.148 / 1.897  2.120 / 1.917
Timed ends                                  36,315         41,877         36,315         41,877
==========================================  =============  =============  =============  =============

The 5,562 new timed ends are the ends that ``scan_en`` reaches in
``capture``: the scan enable of every flop, the gate enables and the
shift phase counter. The capture mode's worst hold at FF is the functional
one (+9.0 and +9.2 ps), so every ``scan_en`` end holds at least that. At
the block's pins, flat timing in ``capture`` on the same parasitics gives
``scan_en`` a setup of 1,311 ps before a ``test_clk`` edge and a hold of
249 ps after it on outline A at SS (647 and 181 ps at FF), and 1,023 and
246 ps on outline B (512 and 175 ps at FF), with the block margins.

Own checks
----------

``make check-own``, ``make ir-reports`` and ``make macro-activity`` ran on
each outline after its sign-off run. The own checks passed 8 of 8 on both
outlines, and every macro was read, written and clocked in every cycle of
each run's power window.

==========================================  ======================  ======================
Figure (own checks)                         Outline A (run 30)      Outline B (run 31)
==========================================  ======================  ======================
Scan shift, every chain, routed delays      passes, 0 mismatches    passes, 0 mismatches
Four-state reset                            0 of 3,880 checks       0 of 3,880 checks
Shift drop (worst rail), power              0.223%, 5.83 mW         0.234%, 5.76 mW
Flops switching on a shift edge, at most    13.78%                  13.78%
Capture power, macros clocked               52.2 mW, 9 of 12        47.8 mW, 8 of 12
Scan flops changed at the capture edge      34.92%                  33.14%
Capture drop VDD / VSS (limit 3%)           1.675 / 1.348%          1.409 / 1.236%
SLVT share (limit 28%)                      11.01%                  12.10%
Memory BIST on the netlist, routed delays   passes                  passes
==========================================  ======================  ======================

The capture check chose seed 6 of its eight patterns on both outlines, the
pattern that clocks the most macros. With the new netlist no pattern
clocked all twelve, against 12 of 12 on run 27, so the capture figure is
lower than release 1.6's and rests, as before, on eight pseudo-random
patterns.

After the sign-off runs, two comments changed at commit 12e98fd (the
capture constraints' note of ``scan_en``'s setup and hold at the pins, and
a comment of the execute lane), which reran synthesis and the routed ECO
stage. The netlist and both outlines' final DEF and netlist came out
byte-identical to runs 30 and 31 (SHA-256 ``2fa19e54...`` for the
synthesized netlist, ``d9603a5f...`` and ``c781a746...`` for outline A,
``6d6bd7e5...`` and ``98a9275f...`` for outline B).

Clean build of the release commit
---------------------------------

A fresh clone of the release commit e40f7f3, with ``build/`` linked to an
empty folder under ``/var/cache``, ran ``make signoff`` from 14:50 to 16:23
UTC. It ended with exit status 0:

::

    === outline a
    SIGNOFF PASS koshi_iex: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    own checks: 8 passed, 0 failed
    ir reports: build/views/ir/ir_func.rpt written
    ir reports: build/views/ir/ir_shift.rpt written
    ir reports: build/views/ir/ir_capture.rpt written
    macro activity: passed, every macro read, written and clocked in every cycle of the window
    === outline b
    SIGNOFF PASS koshi_iex_b: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    own checks: 8 passed, 0 failed
    ir reports: build/b/views/ir/ir_func.rpt written
    ir reports: build/b/views/ir/ir_shift.rpt written
    ir reports: build/b/views/ir/ir_capture.rpt written
    macro activity: passed, every macro read, written and clocked in every cycle of the window

The lock check had nothing to compare in that clone; it passed in both
release runs below. The record check compared both outlines' figures with
``runs/signoff.csv`` and passed. The synthesized netlist and both outlines'
final DEF and netlist are byte-identical to runs 30 and 31, and every
figure of the sign-off runs and the own checks equals the work tree's
(setup +45.3 and +28.0 ps, hold +9.0 and +9.2 ps, 120.68 and 120.10 mW,
shift drop 0.223% and 0.234%, capture 52.2 mW at 1.675% and 47.8 mW at
1.409%, SLVT 11.01% and 12.10%).

Release runs on that build
--------------------------

On that build, ``signoff run signoff/koshi_iex.toml --release -j 6 --out
build/signoff/release`` (15:55 to 17:14 UTC) and ``signoff run
signoff/koshi_iex_b.toml --release -j 6 --out build/signoff/release_b``
(16:00 to 17:20 UTC) ended:

::

    SIGNOFF PASS koshi_iex: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS koshi_iex_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was pending in either run.

CI
--

``.ci/run`` in a fresh clone of e40f7f3, with ``HOME`` set to an empty
folder and ``CI=true``, passed 6 checks and failed none in 18 min 38 s
(``ci-bench``, ``synth``, ``layout-place``, ``equiv``, ``early``,
``layout-place-b``).

What was not run
----------------

On outline A, ``make census-faults``, ``make flow-faults`` and ``make
eco-faults`` passed on run 30 (each check failed on its bad input), the
last with the trial edit lists that ``make eco-trial-edits`` wrote for the
new layouts of both outlines (``tests/eco``). They were not run on outline
B. The own checks' fault runs (``make check-own-faults``) were not run in
this release, whose changes touch none of the own checks' scripts; they
were last run in release 1.6 on runs 27 and 29. The testbench ran in the
simulator of the tools guide during the work, and in Verilator within both
sign-off runs (17 of 17 bench items each). The placement-stage comparison
with release 1.6's netlist was made in a separate worktree and build of
commit 092b9ee and is not part of any make target.
