====================
Koshi-IEX releases
====================

Each release is named by its commit on the main line, and a checkout of
that commit rebuilds it. The main line builds only the layouts of its own
release, so an earlier release is rebuilt from its commit and not from the
main line.

=======  ================  ==============================================  ====================
Release  Commit            What ``make signoff`` builds at that commit     Run record
=======  ================  ==============================================  ====================
1.7      e40f7f3           Both outlines laid out again from release       "Release 1.7"
                           1.7's RTL, each signed off
1.6      a187ef0           Release 1.5's two layouts, unchanged, each      "Capture power and
                           signed off, with the capture IR check           drop", "Release 1.6"
1.5      7eff973           Outline A (release 1.4's layout) and outline    "Outline B",
                           B, 1 GHz, each signed off                       "Release 1.5"
1.4      a51b5ff           Release 1.4's layout, 1 GHz                     "Release 1.4 speed
                                                                           grade", "Release
                                                                           1.4"
1.3      ab925ca           Release 1.3's layout, 900 MHz                   "Release 1.3"
1.2      95d0c97           Release 1.1's layout, then release 1.2's        "Release 1.2"
                           patched layout by the ECO stage
1.1      afca54a           Release 1.1's layout                            "Release 1.1"
1.0      293e25c           Release 1.0's layout                            "Release 1.0"
=======  ================  ==============================================  ====================

Rebuilding an earlier release
-----------------------------

You check out the release commit in a clone of its own, link ``build/`` to
an empty folder under ``/var/cache`` and run ``make signoff``, which builds
every stage from the sources of that commit and signs off what it built::

    git checkout 95d0c97
    ln -s /var/cache/koshi_1_2 build
    make signoff

The release bars are then checked with ``signoff run CONFIG --release`` on
the same build, with the configuration that the release's section names.
Release 1.3, the 900 MHz part, is rebuilt so from commit ab925ca, since the
main line builds its two outlines at 1 GHz.
The clone needs the tools of its own time, which the tools guide of that
commit lists.

Release 1.7
===========

Release 1.7 is commit e40f7f3. It mends two faults of release 1.6 and
lays out both outlines again from the new RTL, with the flow and settings
of release 1.6 unchanged: outline A is run 30 and outline B run 31.
``CONFIG`` reads ``0x17``. From a fresh checkout of e40f7f3, ``make
signoff`` rebuilt both layouts byte for byte and ended with exit status 0
and SIGNOFF PASS for both outlines, with the own checks 8 of 8 on each, and
``signoff run signoff/koshi_iex.toml --release`` and ``signoff run
signoff/koshi_iex_b.toml --release`` on that build ended in SIGNOFF PASS
with nothing pending. The run record "Release 1.7" gives the layout runs,
the sign-off runs, the own checks and these verdicts.

What changed and why
--------------------

* A same-bank pair on a lane that took a load return every second cycle
  never completed while the loads went on, since each load held the lane
  in the pair's first RF cycle and the pair was replayed at every attempt.
  A pair now waits in RF while its lane is held, without a bank read or a
  replay, and reads in the first cycle without a hold. A load moves its
  word through operand register B with A masked at the ALU input, so the
  pair's first word can be parked in A in the load's OP cycle. A pair that
  waits ``k`` cycles completes ``k`` cycles later. The specification's
  section "Same-bank pairs" and the interface specification's outcome row
  give the cycles, and the testbench checks the case on every lane.
* ``scan_en`` was held constant in every sign-off mode, so its paths into
  the scan enables, the gate enables and the shift phase counter were never
  timed at sign-off. ``capture`` now leaves it free with the test ports'
  budget, the sign-off times it at SS and FF with the block's margins, and
  the integration notes, section "Scan", give its setup and hold at the
  block's pins. ``make views`` tabulates them from flat timing in
  ``capture``.
* The interface specification states seven outcomes that it had left open
  or stated wrongly: the result fields through a core reset, an older slot
  that uses a younger slot's ``dst``, the credits that count for a group,
  when ``STATUS`` idle returns, a load return during a memory BIST run, and
  when a register access held through a core reset is performed and
  acknowledged.
* The design review gains the section "Release 1.7 findings".

Figures
-------

=========================================  ======================  ======================
Figure (sign-off)                          Outline A (run 30)      Outline B (run 31)
=========================================  ======================  ======================
Setup at SS, every mode (at least +20 ps)  +45.3 ps                +28.0 ps
Hold at SS and FF, every mode (+6 ps)      +9.0 ps                 +9.2 ps
Power in the four-issue window             120.68 mW               120.10 mW
Functional drop VDD / VSS (at most 2.4%)   2.29 / 1.91%            2.12 / 1.92%
``scan_en`` at the pins, setup / hold      1,311 / 249 ps (SS)     1,023 / 246 ps (SS)
=========================================  ======================  ======================

What stays open
---------------

* Each outline's drop holds at its own bump sites alone, a placement
  condition for every instance (integration notes, section "Bump sites").
* Figures that rest on the typical-only macro views (macro paths, power and
  every drop) are estimates.
* The capture figure comes from pseudo-random patterns, not the chip's test
  patterns, and the peak current of the capture edge is not analysed.
* The timing models were read back only by the timer that wrote them, and
  they carry no arc of ``scan_en``, which is constant in ``func``.
* One chain of each outline is headed by the core reset synchronizer's
  output stage, so a test program that shifts other values than zeros into
  it must apply the core reset before it relies on the outputs.
* Mutants 2, 3 and 16 of 30 survive the testbench (run record "Surviving
  mutants after release 1.0").

Release 1.6
===========

Release 1.6 is commit a187ef0, the hand-off package of release 1.5's two
layouts. Its RTL, constraints, netlist and layout scripts are release
1.5's, and so are both final layouts, outline A (run 27) and outline B
(run 29). ``CONFIG`` reads ``0x14``. From a fresh checkout of a187ef0,
``make signoff`` rebuilt both final layouts byte for byte and ended with
exit status 0 and SIGNOFF PASS for both outlines (29 checks each, own
checks 8 of 8 each, the IR reports of all three cases), and ``signoff run
signoff/koshi_iex.toml --release`` and ``signoff run
signoff/koshi_iex_b.toml --release`` on that build ended in SIGNOFF PASS
with nothing pending. The run record "Release 1.6" gives the verdicts.

What changed and why
--------------------

* The plan is one specification of the released design at 1 GHz, with both
  outlines side by side in its floorplan, power and target sections. The
  plans and measurements of past releases, which it held in sections titled
  by release, moved to those releases' sections below: release 1.3's power
  and area plan to "Plan of the change", release 1.4's speed grade to "Plan
  of the speed grade" and "Changes at the interface", and outline B's
  expected path classes to "Path classes expected in outline B".
* The integration notes give the current hand-off of both outlines without
  the history of earlier releases, and hold the guide to the make targets
  (section "Building and checking"), which the README held before. The
  README is short.
* Capture power and drop are measured. The capture IR check shifts
  pseudo-random patterns into every chain, takes the capture edge in
  capture mode, and solves both rails over the capture cycle of the pattern
  that clocks the most macros. It is part of ``make check-own`` and ``make
  signoff``, with a fault run, and ``make ir-reports`` writes its report
  and drop maps beside the functional and shift ones.
* ``tb/pending`` is gone. Nothing is open in either sign-off run, and the
  lock, which holds no pending list now, counts that as an empty one.
* The design review gains the section "Hand-off findings".

Capture figures
---------------

==========================================  ======================  ======================
Figure                                      Outline A (run 27)      Outline B (run 29)
==========================================  ======================  ======================
Capture power (macros clocked)              64.5 mW (12 of 12)      52.2 mW (9 of 12)
Scan flops changed at the capture edge      31.23%                  35.84%
Static drop VDD / VSS (limit 3%)            1.932 / 1.599%          1.678 / 1.386%
==========================================  ======================  ======================

The figures rest on the typical-only macro views and on eight pseudo-random
patterns (run record "Capture power and drop").

What stays open
---------------

* Each outline's drop holds at its own bump sites alone, a placement
  condition for every instance (integration notes, section "Bump sites").
* Outline B's macro clock lead at SS reaches 62.6 ps, 2.4 ps under the
  window's top, and its worst setup path, the counters' increment chain,
  keeps 9.3 ps over the goal.
* Figures that rest on the typical-only macro views (macro paths, power and
  every drop) are estimates.
* The capture figure comes from pseudo-random patterns, not the chip's test
  patterns, and the peak current of the capture edge is not analysed.
* The timing models were read back only by the timer that wrote them.
* One chain of each outline is headed by the core reset synchronizer's
  output stage, so a test program that shifts other values than zeros into
  it must apply the core reset before it relies on the outputs.
* Mutants 2, 3 and 16 of 30 survive the testbench (run record "Surviving
  mutants after release 1.0").

Release 1.5
===========

Release 1.5 is commit 7eff973. It adds outline B, the same 1 GHz slice in a die of 156.384 by
125.280 um (1.25 to 1 at outline A's area) for a core floorplan that gives
the block less width. Outline A, 176.256 by 111.240 um, stays the main
layout and is release 1.4's layout, unchanged. Both are built and signed
off from one checkout, and ``make signoff`` builds and signs off both.
Release 1.4 (commit a51b5ff) is the last release with outline A alone. The
run record "Outline B" gives every layout of outline B on the way, and the
run record "Release 1.5" the verdicts of the clean build: from a fresh
checkout of 7eff973, ``make signoff`` ended with exit status 0 and SIGNOFF
PASS for both outlines (29 checks each, own checks 7 of 7 each, the IR
reports of both modes), and ``signoff run signoff/koshi_iex.toml
--release`` and ``signoff run signoff/koshi_iex_b.toml --release`` on that
build both ended in SIGNOFF PASS.

What changed and why
--------------------

* The limits. They add 2.0 mW to each macro, the requirements' 1.8 mW at
  full rate of the 900 MHz clock scaled to 1 GHz, and say that the cell
  count is a ceiling at twice the estimate. Outline A was signed off again
  under them: 121.55 mW in the four-issue window (about 174 mA at 0.7 V)
  and 2.25% drop on ``VDD``, which release 1.4's notes gave as an
  estimate. Its layout and views are release 1.4's. Outline B has a
  locked limits file of its own with the same bars.
* One flow for two outlines. Each outline's own settings (outline, macro
  columns, pins, M7 bands, bump sites and the macro branch's routed rise)
  lie in ``flow/outlines``, every stage script serves both, and
  ``make OUTLINE=b`` builds outline B in ``build/b`` beside outline A.
  Outline A's final layout rebuilt byte for byte from the new scripts.
* Outline B's floorplan. The macro columns, the pins' order and the data
  flow are outline A's. The inner columns stand 36 um from the outer ones,
  so that the queue keeps 96% of its area in the taller core. The M7 bands
  keep outline A's 918 bus tracks, 38.1% of the narrower width. The bumps
  are placed by a placement condition, four columns and three rows with the
  south-west bump on ``VSS``, which the integration notes give.
* The floorplan IR stage of both outlines solves at 1.25 times release
  1.4's window power with 2.0 mW a macro (151.9 mW) against 3%: outline A
  2.85%, outline B 2.69%.
* Checks. A pin order check holds each outline's pins to outline A's order
  on every edge. ``make OUTLINE=b handoff`` writes outline B's views
  renamed to ``koshi_iex_b`` and checks that they differ from the
  signed-off views in the name alone. CI takes outline B through its
  placement, floorplan IR and target checks. Each has a fault target that
  shows it failing.
* ``CONFIG`` reads ``0x14`` in both outlines, since the function is
  release 1.4's.

Figures
-------

From the whole sign-off run of each outline in the work tree (outline A,
run 27; outline B, run 29) under release 1.5's limits, the flow's clock
report and target check, and the own checks.

=======================================  ===================  ===================  ======================
Target                                   Outline A (run 27)   Outline B (run 29)   Limit
=======================================  ===================  ===================  ======================
Period of ``clk`` at SS                  1.000 ns             1.000 ns             1.000 ns
Setup at SS, every mode                  +52.7 ps             +29.3 ps             at least +20 ps
Hold, every mode, SS and FF              +9.1 ps              +10.1 ps             at least +6 ps
Power in the four-issue window           121.55 mW            121.18 mW            B: at most 125.2 mW
Static drop, ``VDD`` / ``VSS``           2.25 / 1.90%         2.15 / 1.90%         2.4%
Shift drop                               0.185%               0.184%               3%
SLVT share                               15.66%               9.60%                28%
Standard-cell area                       7,704.76 um2         7,672.27 um2         B: at most 7,935.9
Hold-fix cells                           995                  895                  1,880
Register insertion at SS                 313.8 ps             301.2 ps             350 ps
Macro clock lead, SS                     41.8 to 48.8 ps      41.6 to 62.6 ps      35 to 65 ps
Macro clock lead, FF                     25.3 to 30.0 ps      21.0 to 38.5 ps      15 to 65 ps
Largest scan group skew in shift         10.6 ps              10.9 ps              30 ps
Spares, farthest register                1.65%, 18.54 um      1.74%, 18.17 um      1 to 2%, 20 um
Die area, aspect                         19,606.7 um2, 1.584  19,591.8 um2, 1.248  19,500 to 19,700 um2
=======================================  ===================  ===================  ======================

Path classes expected in outline B
----------------------------------

Before outline B was laid out, each path class's change from outline A was
estimated from the floorplan, with the fix planned for a class that would
fall under the goal of +20 ps. The run record "Outline B", section "Both
outlines side by side", gives what run 29 measured. None of the fixes was
needed.

=================================  =========  ==============================  ======================================
Class                              Outline A  Expected in outline B           Fix if it falls under +20 ps
                                   (run 27)
=================================  =========  ==============================  ======================================
Wakeup and select loop             +50.9      -10 to -25 ps: the queue is     More of the loop in SLVT (the share
                                              15% narrower and 13% taller,    is 15.7% of 28%); then the inner
                                              and the broadcast reaches       columns at 34 um, a wider queue
                                              every comparator
Adder and bypass loop              +56.8      -5 to -15 ps: the datapath is   More of the loop in SLVT; then the
                                              4 um narrower and 14 um         inner columns at 38 um, a wider
                                              taller                          datapath
Cross-cluster bus                  +266.6     +10 to +20 ps: the clusters     none needed
                                              are 16 um closer
Macro read (estimate)              +80.2      within 10 ps                    none needed
Macro write and address (est.)     +115.1     within 10 ps                    none needed
Dispatch (ports)                   +222.7     within 10 ps: same span         none needed
Load return (ports)                +140.2     within 10 ps                    none needed
Results and completion (ports)     +76.6      within 10 ps                    none needed
Control, counters and BIST         +47.8      -5 to -15 ps: the control       More of the counters in SLVT
                                              logic spreads over a taller
                                              queue
Register port                      +286.3     within 10 ps                    none needed
=================================  =========  ==============================  ======================================

The worst classes kept 28 to 31 ps over the goal in outline A. The queue's
change was the largest risk, so it was judged on outline B's placement and
global routes before detailed routing, which starts only with no overflow.
The two loops pull the inner columns in opposite directions, so a move was
to be taken only for the loop with the smaller slack on the global routes,
and only if the other loop kept at least +20 ps there. More SLVT is a change
of synthesis, which both outlines share, so it would have been signed off
again on outline A too. The register insertion was expected within 10 ps
of outline A's 313.8 ps at SS.

What stays open
---------------

* Outline B's static drop is signed off for its bump sites alone, which
  ask a placement on the chip's grid that the integration notes give.
* Outline B's macro clock lead at SS reaches 62.6 ps, 2.4 ps under the
  window's top, since its tree used outline A's routed rises. The outline
  file notes outline B's own rises in a comment, and a later layout must
  set them.
* Unchanged from release 1.4: the typical-only macro views (estimates),
  capture power not measured, the bump sites of outline A, and mutants 2,
  3 and 16.

Release 1.4
===========

Release 1.4 is commit a51b5ff, the 1 GHz speed grade: ``clk`` runs at
1,000 ps at SS (0.63 V, 100 C) on a new layout of release 1.3's function.
Release 1.3 stays the 900 MHz part and rebuilds from its own commit ab925ca.
The run record "Release 1.4 speed grade" gives every layout on the way, and
the run record "Release 1.4" the verdicts of the clean build.

What changed and why
--------------------

* The period. Every functional constraint set, the design file that the
  bench and the power check read, and the one-period bounds on the
  register-port crossings and the reset inputs take 1,000 ps. The port
  budgets stay absolute (445, 555 and 500 ps, 5 ns), as do the
  uncertainties and derates. ``CONFIG`` [23:16] reads ``0x14``.
* Synthesis at 1,000 ps. It maps the critical cones of the loops, the
  counters and the BIST's macro paths to faster cells: 48,444 cells
  against 47,477, and 15.66% SLVT cells in the final netlist against
  4.49%. No RTL change was needed.
* Placement at a target density of 0.55. At 0.6 the timed placement spread
  the queue across the east inner macro column and the global routes
  overflowed at that column's edge, so the layout could not be routed at
  1,000 ps.
* The macro clock branch. The register tree's root delay, now an SLVT
  ``BUFx4``, goes in before the lead is weighed, and each side of the
  macro branch is trimmed with its own routed rise, never to within 7 ps
  of the window's bottom. The lead is judged on the routed tree.
* The spare islands are held where placement legalized them, since the
  repair after the clock tree otherwise moved one 27 um.
* The power window. The sign-off's power and IR checks now take the
  bench's steady four-issue window, in which every macro is read and
  written each cycle, the specification's case for the IR drop.

Changes at the interface
------------------------

Release 1.4 is a new layout of release 1.3's function. Every cell, wire and
supply shape may have moved, and only the pins stay where release 1.3 had
them.

==========================  ==================================================
Item                        Change from release 1.3
==========================  ==================================================
``clk``                     1,000 ps at SS, against 1,111 ps. The port
                            budgets stay absolute: 445, 555 and 500 ps, and
                            5 ns on the register port
``CONFIG`` [23:16]          Reads ``0x14``
Pins                        The same pins in the same order, on the same
                            edges, layers and places (checked against release
                            1.3's abstract)
Timing model                New. Mean insertion of ``clk`` 313.8 ps at SS and
                            192.4 ps at FF (310.8 and 187.5 ps before), so
                            the clock-to-output and input arcs move by a few
                            ps. The model's minimum period of ``clk`` is
                            952 ps at SS
Power and current           119.15 mW in the four-issue window at 1 GHz
                            (release 1.3: 108.64 mW at 900 MHz in the same
                            window), about 170 mA at 0.7 V; shift 5.92 mW
Static drop                 2.20% on ``VDD`` and 1.86% on ``VSS`` in that
                            window, against 2.053% and 1.714%, for the same
                            bump sites
Scan definition             The same 16 chains in the same four groups, with
                            other flops. Chain 11 starts with the core reset
                            synchronizer's output stage
GDS, DEF, netlist, SPEF     New
LEF abstract                Same pins, new obstructions
SDC of each mode            ``clk`` and the one-period bounds at 1,000 ps
==========================  ==================================================

A top level that was timed with release 1.3's model must be timed again
with release 1.4's, at its own 1 GHz clock. The block's port budgets do not
shrink with the period, so the top level's share of each port path is the
same number of picoseconds as before, in a shorter cycle.

Plan of the speed grade
-----------------------

The architecture was kept at 1,000 ps: wakeup and select in one cycle, a
result to a dependent in its own cluster on the next cycle and in the other
cluster one cycle later, at most seven cycles from dispatch to result, and
a queue depth of 30. Every path inside the core lost 111 ps, and so did
every port path, since the port budgets do not move with the period.
Release 1.3's final layout (run 20) was timed at 1,000 ps at SS with its own
parasitics by ``make path-classes``. The depth counts the cells after the
launching register.

=================================  ===========  =====  ======================================
Class                              Slack (ps)   Depth  Worst path
=================================  ===========  =====  ======================================
Wakeup and select loop             -76.1        25     ``rf_src2`` of register read to the
                                                       queue's compaction select (the kill
                                                       compare)
Adder and bypass loop              -61.0        18     bypass select to the result register
Cross-cluster bus                  +265.0       9      result tag to the other cluster
Macro read (estimate)              -13.3        11     bank read data to the BIST compare
Macro write and address (est.)     -9.7         10     BIST element to payload write data
Dispatch (ports)                   +181.3       2      ``disp_uop`` to the port registers
Load return (ports)                +81.9        2      ``ld_tag`` to the port registers
Results and completion (ports)     +27.5        4      result tag register to ``res_tag``
Control, counters and BIST         -79.5        26     dispatch error to a counter bit
Register port                      +80.2        11     held address to the read word
All of func                        -79.5
Shift and capture, setup           +882.1       0      ``rst_n`` to its synchronizer
=================================  ===========  =====  ======================================

Hold does not move with the period. Release 1.3's worst hold was +28.0 ps at
SS in every mode, and +9.7 ps (func and shift) and +8.5 ps (capture) at FF.

Five classes failed, all inside the core and all by less than a tenth of
the period. Reaching +20 ps took 96.1 ps on the wakeup loop, 81.0 ps on the
adder loop, 99.5 ps on the counters, 33.3 ps on the macro reads and 29.7 ps
on the macro writes. On that layout the wakeup loop's worst path needed
1,043 ps with its derates and clocks and the adder loop's 1,028 ps. The
loops' budget became about 854 ps of their own at 1,000 ps, against 970 ps
at 1,111 ps, and these figures replaced the gate-count estimates made
before layout (about 1,500 ps in RVT for the wakeup loop, about 550 ps for
the ALU loop). The fixes were planned in this order:

* Synthesis at 1,000 ps, which maps the failing cones to LVT and SLVT cells
  and larger drives. The trial synthesis met 1,000 ps by its layout
  estimate with 4 ps to spare, at 48,456 cells against 47,489 (+2.0%),
  cell area 9,184 against 9,101 um2 (+0.9%), and 12.2% SLVT cells against
  7.0%. The standard cells' power was expected to rise by 1 to 2 mW.
* Placement at a target density of 0.55, since at 0.6 the queue spread
  across the east inner macro column and the global routes overflowed there
  (12,755 tracks over capacity). The cost was about 5% more wire.
* RTL retiming only for a class that still missed on the routed layout with
  a structural cause, and only in a form that keeps every cycle at the
  ports and registers.

Release 1.3 drew 108.64 mW in the window at 1,112 ps, 120.8 pJ a cycle.
At 1,000 ps the macros' Liberty power and the standard cells' dynamic power
scale with the clock, while the 1.8 mW added per macro and the leakage do
not. The estimate for release 1.4 was 68.4 + 21.6 = 90.0 mW in the macros
and 29.4 to 30.4 mW in the standard cells (28.4 mW scaled, and 1 to 2 mW for
the faster cells), 119 to 121 mW in all. The budget was 5% above release
1.3's energy a cycle, 126.8 pJ, so 126.8 mW at 1,000 ps. The fixed 21.6 mW
is 24.0 pJ a cycle at 1,112 ps and 21.6 pJ at 1,000 ps, so the budget
compares like with like only in part. Static drop scales with current, so
the drop at 120 mW was put at about 2.27% on VDD. The IR limit binds before
the power budget: 2.4% is reached at about 127.0 mW, and at 129.2 mW (the
budget with 2.0 mW a macro) the drop would be 2.44%.

Release 1.4 was held to these targets, each measured on release 1.3 and
release 1.4 by the same scripts. Every other target of release 1.3 stayed.

============================================  ==================  ======================================
Target                                        Release 1.3         Judged by
============================================  ==================  ======================================
``clk`` at 1,000 ps in every functional mode  1,111 ps            sign-off goal on ``period_ns``
and in the bench and power check
Setup at SS at least +20 ps in every mode     -79.5 ps at         sign-off goal on ``setup_slack_ns``
                                              1,000 ps
Hold at least +6 ps in every mode, SS and FF  +8.5 ps             sign-off goal on ``hold_slack_ns``
Static drop within 2.4% per rail at the       2.053%, 1.714%      sign-off IR check
window's power
Energy a cycle in the window at most 5%       120.8 pJ            sign-off goal on ``power_mw``
above release 1.3's (126.8 mW at 1,000 ps)                        (at most 126.8)
SLVT at most 28% of cells                     4.49%               own SLVT check
Standard-cell area at most 8% above release   7,566.95 um2        target check
1.3's (at most 8,172.3 um2)
Hold cells of the flow at most 1,880          1,114               target check (hold-cell census)
Pins and their order as in release 1.3        \-                  pin list check of the LEF abstract
============================================  ==================  ======================================

Figures before and after
------------------------

Release 1.3 is run 20, measured again in the power window and at 1,000 ps
where a row says so; release 1.4 is run 27. Both are judged by a whole
sign-off run and the same measuring scripts.

============================================  ===============  ===============
Figure                                        1.3 (run 20)     1.4 (run 27)
============================================  ===============  ===============
Period of ``clk`` at SS                       1.111 ns         1.000 ns
Setup, worst of every mode (SS)               +40.9 ps         +52.7 ps
Setup of release 1.3's layout at 1,000 ps     -79.5 ps         \-
Hold, worst of every mode and corner          +9.5 ps          +9.1 ps
Power in the steady window                    108.64 mW        119.15 mW
Energy a cycle in the window                  120.8 pJ         119.2 pJ
Macros / standard cells in the window         83.11 / 25.53    89.75 / 29.40
Static drop VDD / VSS in the window           2.053 / 1.714%   2.20 / 1.86%
Shift drop VDD, flops switching               0.145%, 13.8%    0.185%, 13.8%
SLVT share of the final netlist               4.49%            15.66%
Standard-cell area (no spares, taps, fill)    7,566.95 um2     7,704.76 um2
Hold cells of the flow                        1,114            995
Register clock insertion, SS / FF             310.8 / 187.5    313.8 / 192.4
Macro clock lead, SS                          43.3 to 64.5 ps  41.8 to 48.8 ps
Macro clock lead, FF                          23.9 to 35.9 ps  25.3 to 30.0 ps
Scan group skew in shift, worst (SS)          17.1 ps          10.6 ps
Register-port registers from the core, func   8.8 ps (SS)      1.8 ps (SS),
                                                               10.7 ps (FF)
Spare cells unused, farthest register         1,092, 18.71 um  994, 18.54 um
Cells after synthesis                         47,477           48,444
============================================  ===============  ===============

What is signed off
------------------

The whole sign-off run of run 27 in the work tree ended in SIGNOFF PASS
with every goal met (period 1.000 ns, setup +52.7 ps, hold +9.1 ps, power
119.15 mW against at most 126.8 mW), and the project's own checks passed
7 of 7. From a clean checkout of the release commit a51b5ff, ``make
signoff`` ended with exit status 0 and SIGNOFF PASS (29 checks, the record
among them), own checks 7 of 7, the IR reports of both modes and the macro
activity check, and rebuilt run 27's final DEF; the release run on that
build ended in SIGNOFF PASS. The run record "Release 1.4" gives both.

What stays open
---------------

* The bump sites, the typical-only macro views, capture power and the
  mutants 2, 3 and 16, as for release 1.3.
* The limits add 1.8 mW per macro as a fixed figure. At 1 GHz full rate the
  requirements' figure would be 2.0 mW, which the run record puts at
  121.55 mW and 2.25% on VDD, as an estimate; the sign-off does not judge
  it.
* The macro clock lead rests on each side's routed rise, measured on
  release 1.4's layouts; a later layout with other wires must be judged
  again by the clock report, which fails it when the lead leaves the
  window.

Release 1.3
===========

Release 1.3 is commit ab925ca. The run record "Release 1.3" gives the
verdicts of its clean build. It is a new layout of the main line, whose
RTL now holds release 1.2's function, and its base layers are laid out
afresh. The run record "Release 1.3 power and area" gives every change and
trial.

What changed and why
--------------------

* Release 1.2's function in the RTL. The release number in ``CONFIG``
  [23:16] and ``ERROR_CAUSE`` bit 3 for unmapped register accesses, which
  release 1.2 made from spare cells, are part of the RTL, the reference
  model and the testbench. ``CONFIG`` [23:16] reads ``0x13`` (interface
  specification, section "Release number").
* The clock roots. Synthesis builds each clock root multiplexer with a
  consensus term, which keeps the root still while ``test_mode`` changes
  but reached the root on a second pin, and so cost every timing check
  about 19 ps of false skew at FF. The constraints now disable that term's
  arcs, and the layout names each multiplexer after its wrapper for them.
* The register clock. One SLVT delay between the core root and the
  register tree takes the place of release 1.2's nine delays for the macro
  clock lead, and the lead is held to a window per corner, with the hold
  into the macro inputs judged apart.
  The tree builder's sink clusters are bounded to 15 um. The mean insertion
  of ``clk`` at SS fell from 498.5 to 310.8 ps.
* Hold repair. Every hold repair of the flow pads with the kit's delay
  cells, the repair on global routes no longer pads ends that meet hold
  narrowly, and the routed ECO's shift round pads the paths from every
  input port as well as the scan inputs. The flow's hold cells fell from
  5,828 to 1,114.
* The macro clocks. Each register-file macro is clocked by a gate of its
  own, enabled by its read or write enable, so that a macro's clock pins,
  which took 4.84 of its 5.04 mW of Liberty power at every edge, switch
  only in cycles that use it. The gate stands beside the macro in place
  of the pin buffer; one SLVT delay between the core root and the register
  tree and trimmed side buffers make the macro clock lead again. The
  workload power fell from 102.79 to 73.53 mW.
* The scan chains. A chain is headed by the core reset synchronizer's
  output stage, so that the capture edges after a shift of zeros reset
  the core. On release 1.3's first final layout, with chains in placement
  order alone, the testbench's resets run failed on the final netlist: a
  completion with no micro-op in flight reached the outputs in the first
  cycles of the core reset that follows the shift.
* The ECO stage. ``make eco`` takes a metal-only ECO on release 1.3's
  layout from an edit list alone when the function stays as it is, and
  from a patch as well when it changes. ``make eco-faults`` shows each stop
  of the stage failing on trial edit lists for release 1.3's own spares,
  which ``make eco-trial-edits`` writes from the layout. Release 1.2's
  patch, edit list and sign-off configuration stay in its commit, and
  ``make signoff`` signs off the one main-line layout.

Plan of the change
------------------

Release 1.3 was planned as a new layout of release 1.2's function, at the
same clock and targets, to take back the power and area that release 1.2's
clock structure and hold repair spent. Release 1.2's figures come from its
final layout (run 14), split by ``scripts/power_split.py`` from the
sign-off's power table and counted by the target check's hold-cell census.
The run record "Release 1.3 power and area" gives what each change did.

At the workload (TT) release 1.2 drew 102.79 mW, 82.23 mW of it in the
macros and 20.56 mW in the standard cells. The target of 100.7 mW saved a
tenth of the standard cells' power as first read (20.71 mW), 2.09 mW in all.

=====================================  =========  ==========================
Part                                   mW         Cells
=====================================  =========  ==========================
Macros, Liberty's internal power       60.63      12
Macros, 1.8 mW each from the limits    21.60
Clock network                          3.49       318
of it: core register tree              3.02       239
of it: macro branch                    0.39       20
of it: register-port tree              0.01       8
of it: root delays, gates, roots       0.08       51
Registers                              7.56       5,554
Hold cells                             1.38       5,828
Other logic                            8.12       50,855
=====================================  =========  ==========================

Registers and the logic in front of them took, by unit: issue queue
4.18 mW, clusters 2.94 and 2.79, dispatch 1.38, register read 0.77, ready
table 0.65, load return 0.62, counters 0.35, BIST 0.28, register port 0.05.
Leakage at TT was 0.04 mW. SLVT cells take about 28% more internal energy
than LVT. A register costs about 1.1 uW for its clock pin alone, and 2,621
of the 5,554 registers kept their value through the whole workload
(2.57 mW), most of them in the fields of the empty queue entries (795), the
free lists (240), the upper counter bits (256) and the load data stages
(179).

The 5,828 hold cells came 3,764 from the tree stage, 2,051 from the repair
on global routes and 13 from the routed ECO, and FF set the count of every
one.

=================================  ========  =========  ===========
Cause (end that the cells feed)    Tree      Routing    ECO
=================================  ========  =========  ===========
Scan links, groups 0 to 3          124       1,697
Register data inputs               3,601     278        13
Macro inputs                       13
Other ends                         26        76
=================================  ========  =========  ===========

About 580 input-port registers needed 45 to 60 ps at FF, five to nine
``BUFx2`` each, since an input's delay counts from a register near the mean
arrival and the derates and the skew between groups all fall on its hold
check. The repair on global routes padded ends that met hold narrowly at a
margin of 0, most of them scan links that the routed ECO found met.

The mean insertion of ``clk`` at the registers in func was 498.5 ps at SS,
45% of the period.

========================================  =========
Stage                                     ps at SS
========================================  =========
Clock pin to the core multiplexer         135.5
Nine SLVT delays behind the multiplexer   151.6
Buffer ahead of the group gate            31.9
Group gate                                21.2
Four or five levels of LVT buffers        156.9
Leaf wires                                1.4
========================================  =========

The nine delays made the macro clock lead. To hold 50 +- 15 ps at SS and FF
the tree stage mixed RVT delays on the macro branch with SLVT delays on the
whole register tree, and the register-port root then needed twelve LVT
delays. The clock roots' consensus term brought each clock to its root on
two pins, whose arcs took 17.5 and 36.4 ps at FF, which cost every hold
check about 19 ps at FF and every setup check about 35 ps at SS.

Each change was judged at the clock tree stage on one placement and by the
sign-off's power check on a routed trial layout. The changes of this table
did not reach the power target on their own, and the macros' own clock
gates were added after them.

================================  ==================================  ==========================
Change                            Saves                               Costs
================================  ==================================  ==========================
Arcs of the root multiplexers'    About 19 ps of false skew at FF on  The root is timed on the
consensus term disabled in the    every check and 50 ps of the        select term's arc, the
constraints                       registers' insertion at SS on       slower one in func
                                  placement wires
One register delay, not nine;     Most of the nine delays' 151.6 ps   The lead at FF is about
the macro lead from an SLVT       of insertion; the port root needs   60% of the lead at SS
macro branch                      3 or 4 delays, not 12
Register tree of SLVT buffers     Routed skew within 30 ps in every   About 0.3 mW against LVT
                                  scan group, where LVT trees came
                                  out at 36 to 59 ps
Sink clusters of the tree         Leaves no wider than 15 um, whose   More leaf buffers
builder at most 15 um across      routed delay stays near the
                                  estimate
Hold repair with delay cells      2,648 cells fell to 1,185 on the    A little more area per
(``HB1`` to ``HB4``, RVT)         same 642 ends                       cell
No narrow padding on global       The 2,051 cells of routing          The routed ECO pads what
routes (margin just under 0)                                          misses the block margin
================================  ==================================  ==========================

The macro lead target became a window per corner (35 to 65 ps at SS, 15 to
65 ps at FF) with the hold into the macro inputs at FF judged apart, since
the branch's long wires take the same time at both corners and no mix of
cells brings both leads near 50 ps. At that time the BIST's write data into
the payload macros had +101 ps of setup at 1,111 ps.

These were tried and not kept (run record "Release 1.3 power and area"):

* The root multiplexers rebuilt from their two select terms, which pulse
  the root once when ``test_mode`` changes with the clocks stopped.
* Clock gates in the RTL on the fields of the queue entries and on the load
  data stages. They saved 1.09 mW (101.31 to 100.22 mW), but one form let
  the locked bench catch only 25 of 30 mutants, and the other could not be
  routed.
* An LVT register tree, which saved 0.32 mW but missed the group skew.
* Threshold recovery on the global routes (4,800 to 7,000 cells back to RVT
  where 40 ps of setup remained), which raised the workload power from
  101.31 to 101.6 mW on one layout.
* The router's power recovery after setup repair, with 50 or 30 ps of
  setup kept, which the router took back on both trials since it saved no
  area.

These were weighed and not made:

* Scan chains reordered by placement and clock arrival inside their groups,
  since without the false skew and the narrow padding the scan links need
  about 40 hold cells.
* Hold fixed by skew, since most hold ends are input-port registers, whose
  clocks must stay within 20 to 30 ps of the mean arrival.

Release 1.3 was held to these targets, each measured on release 1.2 and on
release 1.3 by the same scripts. Every other target of the specification
stayed.

============================================  ==================  ======================================
Target                                        Release 1.2         Judged by
============================================  ==================  ======================================
Workload power at most 100.7 mW               102.79 mW           sign-off goal on ``power_mw``
Mean insertion of ``clk`` in func at SS at    498.5 ps            clock report
most 350 ps
Hold cells of the flow at most 1,880          5,828               target check (hold-cell census)
Standard-cell area at least 3% below release  7,982.8 um2         target check
1.2's (without macros, unused spares, taps
and fill)
Setup at SS at least +20 ps in every mode     +40.7 ps            sign-off goal on ``setup_slack_ns``
Hold at least +6 ps in every mode, SS and FF  +17.4 ps            sign-off goal on ``hold_slack_ns``
Macro clock lead 35 to 65 ps at SS and 15 to  42.8 and 44.4 ps    clock report
65 ps at FF; macro input hold at FF at least
6 ps
Pins and their order as in release 1.2        \-                  pin list check of the LEF abstract
============================================  ==================  ======================================

Figures before and after
------------------------

Release 1.2 is run 14 and release 1.3 run 20, each judged by a whole
sign-off run and by the same measuring scripts. Run 19 was release 1.3's
first final layout, without the macros' clock gates and the chain head.

============================================  =============  ================  ================
Figure                                        1.2 (run 14)   1.3 first (19)    1.3 (run 20)
============================================  =============  ================  ================
Setup slack, worst of every mode (SS)         +40.7 ps       +55.8 ps          +40.9 ps
Hold slack, worst of every mode and corner    +17.4 ps       +9.9 ps           +9.5 ps
Register clock insertion, SS / FF             498.5 / 285.0  320.8 / 194.6 ps  310.8 / 187.5 ps
Macro clock lead, SS / FF (mean)              42.8 / 44.4    52.8 / 26.7 ps    55.9 / 29.8 ps
Hold cells of the flow                        5,828          1,118             1,114
Workload power                                102.79 mW      102.03 mW         73.53 mW
Macros at the workload (with 1.8 mW each)     82.23 mW       82.23 mW          54.34 mW
Standard cells at the workload                20.56 mW       19.80 mW          19.19 mW
Standard-cell area (no spares, taps, fill)    7,982.8 um2    7,546.2 um2       7,566.95 um2
Cells after synthesis                         47,761         47,466            47,477
Spare cells unused                            1,049          1,022             1,092
Static drop VDD / VSS                         1.99 / 1.67%   2.00 / 1.69%      1.36 / 1.13%
Shift drop VDD, 13.78% of flops switching     0.211%         0.158%            0.145%
SLVT share of the final netlist               3.73%          9.60%             4.49%
============================================  =============  ================  ================

What is signed off
------------------

``make signoff`` from a clean checkout of the release commit, with
``build/`` linked to an empty cache folder, runs every stage, the whole
sign-off run, the project's own checks and the IR reports, and the release
bars are then checked with ``signoff run signoff/koshi_iex.toml
--release``. Both verdicts are in the run record "Release 1.3". The whole
sign-off run of run 20 in the work tree ended in SIGNOFF PASS, and the
project's own checks passed 7 of 7. From a clean checkout of the release
commit ab925ca, ``make signoff`` ended with exit status 0 and SIGNOFF PASS
(29 checks), own checks 7 of 7 and the IR reports of both modes, and the
release run on that build ended in SIGNOFF PASS.

What stays open
---------------

* The bump sites, the typical-only macro views, capture power and the
  mutants 2, 3 and 16, as for release 1.2.
* The macro clock lead and the register-port balance are made on
  placement wires with a routed rise taken from earlier layouts; the
  highest macro pin's lead at SS came out 0.5 ps under the window's top.
* A test program that shifts values other than zeros into the core reset
  synchronizer's output stage must apply the core reset before it relies
  on the outputs.

Correction: power and drop in the four-issue window
---------------------------------------------------

The power figures above, and the functional IR reports of release 1.3,
average the whole workload run: the register set-up writes, the ramp, the
drain and the counter reads over the register port as well as the
four-issue phase. The specification's IR case is the four-issue workload
with every macro read and written each cycle. Since each macro of release
1.3 is clocked only in cycles that use it, the whole-run average counts the
macros at about half their rate in that phase, and most of the saving from
102.79 to 73.53 mW is macro clocking outside it.

The sign-off's power check now takes the bench's steady window
(``steady_start_ns`` to ``steady_end_ns``, 2,000 cycles). In that window
every macro's read and write enables are high in every cycle and its clock
toggles in every cycle, in both releases (``make macro-activity``). Each
release was measured from its own commit's final layout by the same
configuration, at 1,112 ps, the bench's clock at the 1,111 ps period:

=====================================  ===============  ================
Figure, steady window                  1.2 (run 14)     1.3 (run 20)
=====================================  ===============  ================
Power                                  110.02 mW        108.64 mW
Macros, Liberty power                  61.63 mW         61.51 mW
Macros, 1.8 mW each                    21.60 mW         21.60 mW
Clock network                          3.49 mW          3.66 mW
Registers                              8.83 mW          8.64 mW
Hold cells                             1.37 mW          0.15 mW
Other logic                            13.11 mW         13.07 mW
Standard cells in all                  26.80 mW         25.53 mW
Energy a cycle                         122.3 pJ         120.8 pJ
Static drop VDD / VSS                  2.055 / 1.721%   2.053 / 1.714%
=====================================  ===============  ================

Release 1.3's power target, at most 100.7 mW, does not hold in the window:
release 1.3 draws 108.64 mW there, and its standard cells save 1.27 mW on
release 1.2's, not the 2.09 mW that the target asked for. Its functional IR
limit does hold: 2.053% on VDD and 1.714% on VSS against 2.4%. Release 1.3
is not rebuilt or changed for this; the figures stand here, and release
1.4 is measured in the window from the start.

Release 1.2
===========

Release 1.2 is commit 95d0c97; the run record "Release 1.2" gives the
verdicts of its clean build. It is release 1.1's layout
with a metal-only ECO on its spare cells: placement, cells, M1, the supply
grid, pins, outline and the clock tree stay as they were, but for one new
clock sink. At commit 95d0c97, ``make signoff`` rebuilds and signs off
release 1.1 and release 1.2 from one checkout. The main line can no longer
do so, since its RTL holds release 1.2's function and the ECO's files are
gone from it.

What changed and why
--------------------

* Release number. Software must tell metal revisions apart, so ``CONFIG``
  bits [23:16] give the release, major number first: ``0x12`` here, 0 in
  releases 1.0 and 1.1. Each later metal ECO changes it.
* Unmapped accesses. A register-port access, read or write, to an address
  outside the register map now sets ``ERROR_CAUSE`` bit 3. The access still
  reads 0 or writes nothing and is acknowledged. The bit is write-one-to-clear,
  cleared by the core reset, kept through a register-port reset alone, and
  not counted by ``CNT_PROTOCOL_ERROR``. The interface specification,
  sections "Release number" and "Unmapped accesses", gives both.
* The ECO as a stage. At the release commit, ``make eco`` builds the
  patched layout from committed files (the patch and the edit list in
  ``eco/``) on release 1.1's rebuilt layout, proves it equal to the patched RTL, and gives it
  views, own checks and IR reports. ``signoff/koshi_iex_eco1.toml`` signs it
  off with a frozen table against release 1.1's layout. Each stop of the
  stage is seen to fail on a bad input (``make eco-faults``).
* The change uses 13 spare cells of islands 59 and 60 and a tie cell, each
  within 7.3 um of the cells it drives. The spare flop holds bit 3, takes
  group 0's clock and sits in chain 3.

Figures before and after
------------------------

Release 1.1 is run 12 and release 1.2 is run 14, each judged by a whole
sign-off run (run records "Release 1.1" and "Release 1.2").

============================================  =============  =============
Figure                                        1.1 (run 12)   1.2 (run 14)
============================================  =============  =============
Setup slack, worst of every mode (SS)         +40.7 ps       +40.7 ps
Hold slack, worst of every mode and corner    +17.5 ps       +17.4 ps
Hold slack, func at FF                        +24.8 ps       +24.8 ps
Cells added, removed, resized, moved          \-             0, 0, 0, 0
Nets rerouted                                 \-             50
Spare cells unused                            1,064          1,049
Scan flops, chain 3                           5,551, 371     5,552, 372
Static drop VDD / VSS                         1.99 / 1.67%   1.99 / 1.67%
Workload power                                102.8 mW       102.8 mW
Wire length                                   708,554 um     708,736 um
Shift drop VDD, 13.78% of flops switching     0.211%         0.211%
============================================  =============  =============

What is signed off
------------------

``make signoff`` from a clean checkout of the release commit, with
``build/`` linked to an empty cache folder, rebuilds release 1.1, runs the
ECO stage, and runs both sign-off configurations with the own checks and
the IR reports of both layouts. The release bars of the patched layout are
then checked with ``signoff run signoff/koshi_iex_eco1.toml --release``.
Both verdicts are in the run record "Release 1.2". Nothing is on the
pending list.

What stays open
---------------

* Everything that release 1.1 left open but the ECO's manual steps: the
  bump sites, the typical-only macro views, capture power, the port
  balance's routing allowance, and mutants 2, 3, 16 and 104.
* The register clock insertion (498.5 ps at SS) and its 3,764 hold buffers
  stay, since the base layers are frozen. The clock network takes 3.49 mW
  of the 102.8 mW workload power; the OCV on its divergent part is not
  measured (design review, E4).
* The frozen check lists M8, M9, V7 and V8 as kept layers. M1 is left out
  because the check counts the landing of every new V1 via as an M1
  change; neither layout has an M1 wire.

Release 1.1
===========

Release 1.1 is commit afca54a; the run record "Release 1.1" gives the
verdicts of its clean build. It hands the same
frozen RTL (commit 79e81c5) to chip integration, from the same floorplan,
M7 bands and bump map as release 1.0, with a new clock structure and spare
cells. Release 1.0, commit 293e25c, stays buildable from its commit.

What changed and why
--------------------

* Register-port clock in the test modes. In 1.0 the 87 register-port
  registers lagged group 0 by 118 ps (SS) and 68 ps (FF) in shift, which
  left 2.3 ps of shift hold at FF. The tree builder had delayed the port
  multiplexer's ``test_clk`` inputs while the port branch was still
  shallow, and the port's balancing delay added to that. The port root
  now stands beside the core root, both multiplexers take ``test_clk``
  from one buffer, and the port root is balanced by delays that act in
  both modes or in one. No RTL changed.
* Block hold margin. The plan states 6 ps of hold beyond the 8 ps
  uncertainty, in every mode at SS and FF, for flat chip-level timing. The
  routed ECO aims 8 ps and its hold report fails under 6 ps.
* Macro clock lead. A lead of LVT cell delay grows 1.85 times from FF to
  SS, so 1.0's lead was 110.0 ps at SS. The macro branch is now RVT and
  the registers' delays SLVT, in numbers that put the routed lead inside
  50 +- 15 ps at both corners.
* Spare cells. 76 islands of 14 cells (1,064 cells) for metal-only ECOs,
  every register within 20 um of one, with the ECO procedure in the
  integration notes and ``make spare-eco``. The own checks count the
  spares apart by one listed entry.
* Build dependencies. ``make signoff`` first checks the Python packages
  that the scripts import, installs what is missing, and fails naming any
  that cannot be installed (``make python-deps``).
* Checks on the plan's targets. The clock report fails on a missed clock
  target, and the target check also measures the routed layout.

Figures before and after
------------------------

Release 1.0 is run 9; release 1.1 is run 12, the flow at commit eb6f592,
judged by a whole sign-off run (run records "Release 1.1 clocks" and
"Release 1.1").

============================================  =============  =============
Figure                                        1.0 (run 9)    1.1 (run 12)
============================================  =============  =============
Setup slack, worst of every mode (SS)         +26.3 ps       +40.7 ps
Hold slack, worst of every mode and corner    +2.3 ps        +17.5 ps
Register-port flops from group 0, shift       +118.3 ps      -1.3 ps (SS),
                                              (SS)           -6.0 ps (FF)
Largest scan group skew, shift (SS)           123.9 ps       14.5 ps
Macro clock lead, SS / FF                     110.0 / 59.6   42.8 / 44.4
Spare cells                                   none           1,064 in 76
                                                             islands
Static drop VDD / VSS                         1.99 / 1.67%   1.99 / 1.67%
Workload power                                102.3 mW       102.8 mW
Cell area                                     7,897 um2      8,102 um2
Placed cells                                  61,606         63,604, of
                                                             them 1,064
                                                             spares
SLVT share of the final netlist               3.52%          3.73%
Shift drop VDD, 13.78% of flops switching     0.245%         0.211%
============================================  =============  =============

What is signed off
------------------

``make signoff`` from a clean checkout of the release commit, with
``build/`` linked to an empty cache folder, runs every stage, the whole
sign-off run, the project's own checks and the IR reports, and the release
bars are then checked with ``signoff run signoff/koshi_iex.toml
--release``. Both verdicts are in the run record "Release 1.1". Nothing is
on the sign-off configuration's pending list.

What stays open
---------------

* The static drop figures hold for the bump sites of the integration notes'
  bump table. The chip must place every instance on those sites, or rerun
  the IR check with its own sites.
* The macro views are typical only, so paths through the macros, the macro
  power and the IR drop are estimates.
* Capture power is not measured, and the timing models were read back only
  by the timer that wrote them.
* The metal-only ECO's last steps (views, own checks and sign-off on the
  patched layout) were done by hand and had not been run. Release 1.2
  made them a stage of the flow.
* The port balance has no allowance for routing and one delay cell; the
  clock report stops the flow if a layout misses a clock target.
* Mutants 2, 3 and 16 of the 30 over all modules survive the testbench
  and are argued to be uncatchable (run record "Surviving mutants after
  release 1.0"). Mutant 104 of the control logic is caught only by an
  extra bench run, which a release run does not count. The whole run of
  run 12 caught 27 of 30 and 20 of 20.

Release 1.0
===========

Release 1.0 is commit 293e25c. It hands Koshi-IEX to
chip integration as one flat hard block, ``koshi_iex``, in ASAP7 at
900 MHz.

What 1.0 contains
-----------------

* The RTL, frozen at commit 79e81c5, with its testbench, reference model and
  macro model.
* Constraints for the func, shift and capture modes and for the flow.
* The synthesis, scan, floorplan, power-grid, placement, clock-tree,
  routing, ECO and view scripts. ``make signoff`` builds every result from
  the sources: the final layout, the GDS with the cells and macros merged,
  and in ``build/views`` the hand-off views (final netlist with the scan
  chains in place, LEF abstract, Liberty and SPEF of the slow and fast
  corners, the SDC of each mode, the scan definition) and the IR reports of
  both modes.
* The sign-off configuration with the specification's limits, the
  project's own checks and their bad inputs.
* The plan, the interface specification, the integration notes and the
  design review in ``doc/``, and the run records in ``runs/``.

The final layout is run 9, the flow at commit 582fab0; later commits up to
the release change the hand-off reports and documents, not the layout.

What is signed off in 1.0
-------------------------

``make signoff`` from a clean checkout of the release commit, with
``build/`` linked to an empty cache folder, runs every stage, the whole
sign-off run, the project's own checks and the IR reports. The release
bars are then checked with ``signoff run signoff/koshi_iex.toml --release``.
Both verdicts, with the commit and the date of each run, are in the run
record "Release 1.0".

On the final layout the sign-off command reads setup +26.3 ps and hold
+2.3 ps over every mode at the slow and fast corners, a static drop of
1.99% (VDD) and 1.67% (VSS) against 2.4% at the workload power of
102.3 mW, and no DRC, LVS or routing violation. The own checks pass: scan
shift through all 16 chains with the staggered group clocks, also with the
routed delays at SS and FF; memory BIST over all twelve macros on the final
netlist, also with the routed delays; the four-state reset simulation; the
shift static drop (0.245% and 0.192% with at most 13.78% of scan flops
switching on one edge); and the SLVT share (3.52%). Shift hold is repaired
on the scan-in pins alone, and the test-mode repair costs no functional
setup.

What stays open in 1.0
----------------------

Nothing is listed in the sign-off configuration's pending list. These
stand outside the sign-off:

* The static drop figures hold for the bump sites of the integration notes'
  bump table: bump rows 5.62 um above the south edge and columns 13.13 um
  from the west edge, on a 50 um pitch. The chip must place every instance
  on those sites, or rerun the IR check with its own sites.
* The macro clock lead is 110.0 ps at the slow corner against the plan's
  50 ps within 15 ps, and 59.6 ps, within, at the fast corner. The tree is
  built for the fast corner, and the lead grows with cell delay. Timing is
  met with it at every corner.
* Shift hold at the fast corner has 2.3 ps of margin, at the register-port
  input ``reg_wdata[4]``, whose register is clocked late in shift.
* The macro views are typical only, so paths through the macros, the macro
  power and the IR drop are estimates. The IR check counts each macro at
  6.84 mW: 5.04 mW from the macro view's internal power at the workload and
  the 1.8 mW per macro that the limits file adds.
* Capture power is not measured, and the timing models were read back only
  by the timer that wrote them.
* Four mutants of the 30 over all modules and one of the 20 in control
  logic survive the testbench; the sign-off run lists them, and the bars
  (26 of 30, 14 of 20) are met.
