========================
Capture power and drop
========================

This record gives the power and static drop of a capture cycle on the final
layouts of both outlines, run 27 (outline A) and run 29 (outline B), as the
capture IR check measures them. No layout was changed. The check is
``make check-capture-ir`` (``make OUTLINE=b check-capture-ir`` for outline
B), part of ``make check-own`` and ``make signoff``, and ``make ir-reports``
writes its report ``ir_capture.rpt`` and a drop map of each rail beside the
functional and shift reports.

What the check does
-------------------

The capture bench runs on the final netlist with the kit's cell models and
no delays. It clears the shift phase counter, then for each of eight seeds
shifts a pseudo-random pattern into all 16 chains over 1,488 test-clock
edges, leaves shift half a period before the next edge, and takes one
capture edge in capture mode (``test_mode`` 1, ``scan_en`` 0, ``clk`` and
``reg_clk`` held low). The macros start from random words, since a macro
model that starts unknown fed unknown read data to 179 flops at the first
trial's capture edge. Every group and macro clock runs as capture mode
gives it: the four group gates and the macro gate pass the edge, and a
functional clock gate or a macro's own gate passes it only where the pattern
sets its enable.

The bench then shifts in again the pattern that clocked the most macros,
and of those the one that changed the most flops, and dumps one test-clock
period around its capture edge (2.5 ns, the edge 0.5 ns after the start).
The IR check reads that dump alone, so the power is that of the capture
cycle and is not averaged with the shift. It times the layout at TT with the
placement's wire estimates, adds 2.0 mW to each macro clocked at the edge
(the limits' figure at a full 1 GHz), checks that the dump and the bench
count the same macros, feeds each rail at the outline's bump sites, and
fails above 3% drop on either rail.

Figures
-------

==============================================  =======================  =======================
Figure                                          Outline A (run 27)       Outline B (run 29)
==============================================  =======================  =======================
Pattern kept (seeds 1 to 8)                     seed 2                   seed 4
Macros clocked at the capture edge              12 of 12                 9 of 12
Scan flops clocked at the capture edge          5,415 of 5,552           5,415 of 5,552
Scan flops changed at the capture edge          1,734 (31.23%)           1,990 (35.84%)
Capture power                                   64.5 mW                  52.2 mW
of it macros, Liberty                           27.5 mW                  21.0 mW
of it macros, added at 2.0 mW each              24.0 mW                  18.0 mW
of it standard cells                            13.0 mW                  13.2 mW
Static drop, VDD                                13.53 mV, 1.932%         11.74 mV, 1.678%
Static drop, VSS                                11.19 mV, 1.599%         9.71 mV, 1.386%
Worst terminal, VDD                             ``g_copy[1].g_bank[2]``  ``g_copy[1].g_bank[2]``
Worst terminal, VSS                             ``g_copy[0].g_bank[1]``  ``g_copy[0].g_bank[1]``
==============================================  =======================  =======================

Both outlines meet 3% on both rails. The worst drop lies at the middle
macros of the outer columns, as in the functional case. The functional drop
in the four-issue window is higher (2.250% and 2.148% on VDD), since every
macro is then clocked on each of 2.5 times as many edges.

The eight patterns spread widely, because the macros' enables and the BIST
pattern registers' gate come from flops that the pattern sets:

========  ======================================  ======================================
Seed      Outline A: flops changed, macros        Outline B: flops changed, macros
========  ======================================  ======================================
1         2,358, 6                                1,897, 0
2         1,734, 12                               2,066, 8
3         1,744, 9                                1,810, 8
4         1,814, 5                                1,986, 9
5         2,299, 5                                2,406, 0
6         1,940, 6                                1,832, 0
7         2,285, 3                                1,686, 7
8         2,252, 5                                1,777, 8
========  ======================================  ======================================

Between 30.4% and 43.3% of the scan flops changed at a capture edge, and
between 5,415 and 5,552 were clocked. The first trial took seed 1 alone and
found no macro clocked in outline B (14.0 mW, 0.595% on VSS) against six in
outline A (41.8 mW, 1.407%), so one pattern says little about the worst
case, and the check now keeps the worst of eight.

::

    capture IR: 12 of 12 macros clocked at the capture edge, 24.000 mW added
    capture IR: capture power 64.500 mW
    capture IR: VDD worst drop 13.526 mV, 1.932% of 0.70 V (256 s)
    capture IR: VSS worst drop 11.191 mV, 1.599% of 0.70 V (296 s)
    FIGURE capture_ir_drop_pct 1.932 limit 3.0
    capture IR: passed

The drop maps are ``ir/run27_capture_VDD.png``, ``ir/run27_capture_VSS.png``,
``ir/run29_capture_VDD.png`` and ``ir/run29_capture_VSS.png``.

The check on a bad input
------------------------

``make check-capture-ir-fault`` feeds each rail at the first point of its
first bump alone (``tests/cases/capture_bumps_one_each.py``) and passes only
if the check then fails on the drop. It did on both outlines, with 33.175%
on outline A and 26.374% on outline B:

::

    FIGURE capture_ir_drop_pct 33.175 limit 3.0
    capture IR: FAILED, static drop 33.175% over the limit of 3.0%
    fault: failed as expected (exit 2, 'capture IR: FAILED, static drop' seen)

The shift IR check, which now shares the capture check's script, was run
again on both outlines and gave release 1.5's figures (0.185% and 5.92 mW on
outline A, 0.184% and 5.79 mW on outline B), after a first run of the
shared script had read the shift activity under the wrong bench name and
stopped with no pin annotated.

What the figure leaves out
--------------------------

* The macro views are typical only and carry no power of their own beyond
  the Liberty tables, so the macro share is an estimate. The 2.0 mW added to
  each clocked macro is the limits' figure at 1 GHz, which overstates one
  access in a 400 MHz cycle.
* The patterns are pseudo-random, not the chip's test patterns, and eight
  of them sample the macros' enables only. A pattern set from automatic
  test pattern generation can clock all twelve macros, as seed 2 does in
  outline A, and also change as many flops as seed 1 (2,358) at the same
  edge, which no pattern here did.
* The simulation has no delays, so glitches are not counted, and the wires
  are the placement's estimates, as in the shift check.
* The drop is static, over the capture cycle. The peak current of the edge
  itself, which is far above the cycle's mean, is not analysed.
