===========================
Release 1.4 speed grade
===========================

Release 1.4 lays release 1.3's function out anew with ``clk`` at 1,000 ps at
SS. The release notes' section "Plan of the speed grade" gives the budgets
and the planned fixes. This record gives the measurements of release 1.3 in
the new power window and at the new period, each layout on the way, and what
failed. Release 1.3's figures come from its final layout (run 20), release
1.4's from run 27, both measured by the same scripts: ``make path-classes``,
the power split on the sign-off's power table, the target check and the
flow's clock report. Sign-off figures come from ``signoff run
signoff/koshi_iex.toml --record -j 8`` on run 27 (19:13 to 19:52 UTC).

Power window
------------

The sign-off's power check now takes the bench's steady four-issue window.
Releases 1.2 and 1.3 were measured in it from their own commits' layouts
(95d0c97 with its ECO configuration, ab925ca), each with the window added
to its configuration and ``--only power,ir``. ``make macro-activity`` read
each window's activity: all twelve macros have both enables at duty 1.0000
and their clocks toggling twice a cycle, in releases 1.2, 1.3 and 1.4.

::

    release 1.2  power 110.02 mW, macros 83.23 mW   drop/VDD 2.0554 %  drop/VSS 1.7206 %
    release 1.3  power 108.64 mW, macros 83.11 mW   drop/VDD 2.0531 %  drop/VSS 1.7141 %
    activity is counted from 1654 to 3878 ns of the run's 4829.62 (both)

Release 1.3's power target (100.7 mW) does not hold in the window; its
functional IR limit does. The release notes carry the correction.

Release 1.3 at 1,000 ps
-----------------------

``make path-classes`` on run 20 with the constraints at 1,000 ps (SS, its
own parasitics) put five classes below zero: counters -79.5 ps (depth 26),
wakeup and select -76.1 ps (25), adder and bypass -61.0 ps (18), macro read
-13.3 ps and macro write -9.7 ps. The release notes' section "Plan of the
speed grade" gives every class.

Runs
----

=====  ==================================================  =========  ========  ==========  ==============
Run    Change                                              Setup      Hold      Overflow    Clock report
                                                           (ps)       (ps)      (tracks)
=====  ==================================================  =========  ========  ==========  ==============
21     Synthesis and constraints at 1,000 ps, placement    -110.7 GR  \-        12,755      \-
       at density 0.6; stopped at global route
22     Placement at density 0.55                           +54.5 SO   +9.3 SO   6,483       lead 21-33 ps
                                                                                            SS, missed
23     Register root delay (SLVT BUFx4) put in first,      \-         \-        \-          lead 47-68 ps
       rise 17 ps                                                                           SS, missed
24     Rise 22 ps at SS, 19 ps at FF                       \-         \-        \-          lead 47-69 ps
                                                                                            SS, missed
25     Each side trimmed on its own rise, floor 5 ps       flow +45   flow +9   \-          met; spare
                                                                                            reach missed
26     Spare islands held FIRM                             flow +45   flow +9   \-          lead 33.2 ps
                                                                                            SS, missed
27     A trim past the floor taken back, floor 7 ps        +52.7 SO   +9.1 SO   \-          met, 9 of 9
=====  ==================================================  =========  ========  ==========  ==============

GR is the flow's slack on the global routes after its repair rounds, SO the
sign-off's worst of every mode (setup at SS, hold at SS and FF), flow the
routed ECO's own report.

Run 21 took synthesis to 1,000 ps (48,456 cells against 47,489, SLVT 12.2%
against 7.0%, met by synthesis's layout estimate with 4 ps to spare) and
placed at release 1.3's density of 0.6. The timed placement spread the
queue's registers across the east inner macro column, and the global routes
overflowed at that column's west edge::

    [INFO GRT-9011] Tightest area (126.5, 100.3) (128.8, 102.6) um: 144% of what detailed routing can fill
    Total          2362983       1234122           52.23%            12 / 10 / 12755

The routes ran long, the first timing on them read -305 ps (a queue
register driving 16 fF at 262 ps slew), and three repair rounds left
-110.7 ps, so the route stage stopped. Routability-driven placement and
leaving out the register spreading changed nothing in the placement. A
region for the queue's registers could not serve, since the placer closes
a region to every other cell, the queue's unnamed logic included. At 0.55
the placer's routing estimate fell from 1.43 to 1.25 times capacity in the
worst 1% of the die, the overflow to 6,483 tracks, and the global-route
slack after repair to +19.6 ps (run 22).

Run 22 routed with no violation and passed the sign-off's slack and
electrical checks (setup +54.5 ps, hold +9.3 ps), but the macro clock lead
came out at 21.4 to 33.1 ps at SS and 6.5 to 14.7 ps at FF, under both
windows. The tree stage had put in no register delay, since its steps weigh
a delay by its placement estimate, and the routed lead rose only 8.4 ps
over the estimate, not release 1.3's 26 ps. Runs 23 to 27 each changed the
macro branch alone, on run 22's placement. The register root delay now goes
in first, as an SLVT ``BUFx4``, which drives the tree's root wire with less
delay than release 1.3's ``BUFx2``, so the insertion stays near 315 ps. The
rise over the estimate then differed by side, from 12 ps (south-east) to
31 ps (north-west) at SS, and moved by up to 8 ps between layouts, so each
side is trimmed with its own rise, never to within 7 ps of the window's
bottom, and a trim that goes past that floor as measured is taken back
(run 27). Two tree-stage trials between runs 26 and 27, with floors of 10
and 7 ps and no take-back, were judged on the tree stage's figures and not
routed: at 10 ps the north-east side kept 42.8 ps untrimmed, which routes
to 59 to 65 ps, and at 7 ps the north-west side still took the second
trim of run 26.

Run 25 met the clock report but failed the target check::

    FAIL  every one of 5554 registers within 20.0 um of a spare island, 9.12 um on average, farthest 27.60 um
          legalized islands span up to 24.81 um

Island 47 had moved 27 um in the tree stage, whose timing repair places
cells again for shorter wires (``DPL-9527``). The spare cells are now held
FIRM from the end of placement, and every register lies within 18.54 um.

Path classes of release 1.4
---------------------------

``make path-classes`` on run 27 (SS, the flow's parasitics):

=================================  =============  =============  =====
Class                              1.3 at 1,000   1.4 (run 27)   Depth
=================================  =============  =============  =====
Wakeup and select loop             -76.1          +50.9          24
Adder and bypass loop              -61.0          +56.8          24
Cross-cluster bus                  +265.0         +266.6         9
Macro read (estimate)              -13.3          +80.2          14
Macro write and address (est.)     -9.7           +115.1         14
Dispatch (ports)                   +181.3         +222.7         1
Load return (ports)                +81.9          +140.2         2
Results and completion (ports)     +27.5          +76.6          6
Control, counters and BIST         -79.5          +47.8          24
Register port                      +80.2          +286.3         15
Worst hold, every mode, SS / FF    +28.0 / +8.5   +22.6 / +9.4   \-
=================================  =============  =============  =====

No RTL change was needed. The worst path of release 1.4 is a counter's
increment (``count[0]`` to ``count[31]``), +47.8 ps here and +52.7 ps in
the sign-off.

Release 1.3 and release 1.4
---------------------------

==============================================  ==============  ==============
Figure                                          1.3 (run 20)    1.4 (run 27)
==============================================  ==============  ==============
Period of ``clk`` at SS                         1.111 ns        1.000 ns
Setup, worst of every mode (SS)                 +40.9 ps        +52.7 ps
Hold, worst of every mode and corner            +9.5 ps         +9.1 ps
Power in the steady window                      108.64 mW       119.15 mW
Macros (Liberty and 1.8 mW each)                83.11 mW        89.75 mW
Standard cells                                  25.53 mW        29.40 mW
Energy a cycle in the window                    120.8 pJ        119.2 pJ
Static drop VDD / VSS in the window             2.053 / 1.714%  2.20 / 1.86%
Shift drop VDD, flops switching                 0.145%, 13.8%   0.185%, 13.8%
SLVT share of the final netlist                 4.49%           15.66%
Standard-cell area (no spares, taps, fill)      7,566.95 um2    7,704.76 um2
Hold cells of the flow                          1,114           995
Register insertion, SS / FF                     310.8 / 187.5   313.8 / 192.4
Macro lead, SS                                  43.3 to 64.5    41.8 to 48.8
Macro lead, FF                                  23.9 to 35.9    25.3 to 30.0
Scan group skew in shift, worst (SS / FF)       17.1 / 15.9     10.6 / 7.1
Register-port registers, func (SS / FF)         8.8 / 12.3      1.8 / 10.7
Register-port registers, shift (SS / FF)        4.3 / 3.3       2.9 / 2.3
Cells after synthesis                           47,477          48,444
Spare cells unused, farthest register           1,092, 18.71    994, 18.54
==============================================  ==============  ==============

Release 1.4's power is 120.8 to 119.2 pJ a cycle against release 1.3 in the
same window, under the goal of 126.8 mW. Counted with 2.0 mW per macro (the
requirements' 1.8 mW at 900 MHz full rate, scaled), it would be 121.55 mW
and the drop on VDD, which scales with current, 2.25%; this is an estimate
of this record, not a sign-off figure.

The power split of the three windows (``scripts/power_split.py``):

==============================  ========  ========  ========
Part (mW)                       1.2       1.3       1.4
==============================  ========  ========  ========
Macros, Liberty                 61.63     61.51     68.15
Macros, 1.8 mW each             21.60     21.60     21.60
Clock network                   3.49      3.66      4.41
of it: macro branch             0.39      0.45      0.50
Registers                       8.83      8.64      9.92
Hold cells                      1.37      0.15      0.15
Other logic                     13.11     13.07     14.93
==============================  ========  ========  ========

The standard cells draw 29.40 mW at 1,000 ps against 25.53 mW at 1,112 ps:
3.87 mW more, of it 2.84 mW from the clock alone (25.53 mW less 1.6 mW
leakage, scaled by 1.112) and the rest from the faster cells and the
larger clock network. Drop maps of the final layout, functional in the
window and in shift, are ``ir/run27_func_VDD.png``, ``ir/run27_func_VSS.png``,
``ir/run27_shift_VDD.png`` and ``ir/run27_shift_VSS.png``; the worst
functional drop lies at the middle macro of the east outer column, as in
release 1.3.

The whole sign-off run of run 27::

    PASS  power        4 of 4 items passed, 1112 s
            note: activity is counted from 1641 to 3641 ns of the run's 4539.2
    PASS  ir           2 of 2 items passed, 1231 s
    PASS  clocks       30 of 30 items passed, 2374 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... power_mw=119.15 period_ns=1 setup_slack_ns=0.052749 hold_slack_ns=0.009108 ...
    SIGNOFF PASS koshi_iex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The IR check read 2.20% (15.4 mV) on VDD and 1.86% (13.0 mV) on VSS. The
project's own checks on run 27 (``make check-own``) passed 7 of 7: scan
shift through every chain without and with the routed delays, BIST on the
final netlist both ways, the four-state reset (0 failures of 3,880 checks),
the shift drop (0.185% at 5.92 mW, 13.78% of scan flops switching) and the
SLVT share (15.66% of the final netlist). ``make eco-faults`` on run 27 with
the edit lists that ``make eco-trial-edits`` wrote from its spares passed:
each of the five stops failed as it must, the pair of inverters proved
equivalent and the single one not. The pin list check found every pin of
the new abstract in order on its edge, layer and place; the list written
from release 1.3's abstract is byte for byte the committed one.

What was not run
----------------

The power and drop with 2.0 mW per macro were scaled from the sign-off's,
not run. Capture power is not measured. Paths through the macros rest on
the macros' typical-only view and are estimates.
