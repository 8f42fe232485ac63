Release 1.2
===========

Release 1.2 is the first metal-only ECO of the block: the release number in
``CONFIG`` bits [23:16] and ``ERROR_CAUSE`` bit 3 for unmapped register
accesses, built from spare cells on release 1.1's routed layout. This
record gives the points of the change, the two mappings tried, the run of
``make eco`` and its fault runs, and the whole sign-off run of the patched
layout. The verdicts of the clean build follow at the end.

Runs 13 and 14 start from release 1.1's final layout as ``make layout``
rebuilt it on this machine. Its stage figures equal run 12's (functional
WNS +25.7 ps and hold +8.0 ps after the func round of the routed ECO), and
the sign-off figures of run 14 that the ECO does not touch equal run 12's.

Points of the change
--------------------

The equivalence check of release 1.1's routed netlist against the patched
RTL, with the patched synthesis as hints, ended NOT-EQUIVALENT (exit 1) in
46 s::

    Found difference for PO: reg_rdata[17] (index 0)
    diagnosis: registers without partner (none found): golden _41297_[0]
    diagnosis: points that differ, with registers paired by name or behaviour (4643): g_payload[0].u_payload.u_ram.wen_in, ...

The register without a partner is the new ``error_unmapped``. The 4,643
points follow from the failed register pairing and do not point at logic.
``scripts/eco_functions.py`` then evaluated every net of the netlist whose
cone holds only the address, write, data bit 3, request, done and reset
registers, over all their values, and found the data inputs of
``read_hold[3]``, ``[17]`` and ``[20]`` and the existing decodes that the
plan of release 1.2 (commit 95d0c97), section "Release 1.2 metal ECO", lists.

Mappings
--------

Run 13 put the flop and its next-state logic in island 54, beside
``error_cause``, and the decode and read gates in islands 59 and 60. It
routed clean in 64 s with no cell moved, and the equivalence check proved it
equal once the spare flop was named after its register. But two of its
cells drove cells 28.1 um (the flop's QN to the OAI22 of island 60) and
32.1 um away (the unmapped AOI22 of island 59 to the AO22 of island 54),
beyond the 20 um that the islands are spaced for. A partial sign-off run on
it (logic, timing and layout) passed crossings, rtl and equiv, and was
stopped before its clocks check once the mapping changed.

Run 14 moved the flop, its logic and the chain link to island 60 and kept
islands 59 and 60 for the rest: 13 spare cells and island 59's tie-high.
The edit list has 64 edits and touches 40 nets, and every spare lies within
7.3 um of the cells it drives (``scripts/eco_edit_report.py``):

======  =======  ======================  =========================  =============
Island  Cell     Output net              Drives                     um
======  =======  ======================  =========================  =============
60      flop_0   ``eco1_bit_n``          buf_0, nor2_1, oai22_0     2.7, 2.3, 2.0
60      ao22_0   ``eco1_next``           flop_0/D                   1.9
60      nand2_0  ``eco1_write_cause_n``  nor2_0                     0.3
60      nor2_0   ``eco1_clear``          nor2_1                     0.5
60      nor2_1   ``eco1_keep``           ao22_0                     0.9
60      aoi22_0  ``eco1_middle_n``       nand2_1                    1.4
60      nand2_1  ``eco1_pages``          island 59 aoi22_0          5.9
60      oai22_0  ``eco1_read_3``         AO32 of ``read_hold[3]``   2.8
60      buf_0    ``eco1_scan``           ``read_hold[5]`` SI        2.2
59      nor2_0   ``eco1_ends_n``         island 60 nand2_1          7.3
59      aoi22_0  ``eco1_unmapped``       island 60 ao22_0           6.5
59      nand2_0  ``eco1_read_17``        AO32 of ``read_hold[17]``  2.2
59      nand2_1  ``eco1_read_20``        AO32 of ``read_hold[20]``  2.2
======  =======  ======================  =========================  =============

Distances are between cell origins, as Manhattan distance. The OAI22's
input A2 keeps island 60's tie-low, which is therefore in use too.

The ECO stage
-------------

``make eco`` ran each step of the stage at commit 3b568cc with the changes
that the release commit holds: the patched copy, synthesis (47,761 cells,
8 s), the spare edit (about 65 s, no routing violation, every touched net
routed, no cell moved), the equivalence step (EQUIVALENT, exit 0, 14 s),
the traced chains (chain 3 from 371 to 372 flops), the views, the clock
report, the target check (85 passed, every register within 18.42 um of an
island with unused spares, 1,049 spares left, 1.65% of the cells), the own
checks (7 passed, 0 failed) and both IR reports. ``make eco-faults`` then
failed each stop on its bad input, as it must::

    fault: failed as expected (exit 2, 'the router wrote no violation report' seen)
    fault: failed as expected (exit 2, 'touched nets have no wire' seen)
    fault: failed as expected (exit 2, 'cells moved' seen)
    fault: failed as expected (exit 2, 'equiv: FAILED' seen)
    equiv: Verdict: NOT-EQUIVALENT (exit 1)

What failed on the way: the first frozen table listed as ``layers`` the
wiring layers that an ECO may change, and the check, which holds the listed
layers unchanged, failed on each of them. The next listed M1, M8, M9, V7
and V8, and failed on M1 with 39 changes, all of them landings of new V1
vias (``VIA12 new``), since neither DEF has an M1 wire. The table now holds
M8, M9, V7 and V8, with ``base_layers`` for the cells. The own checks first
ran on run 13 (7 passed); ``make eco`` first stopped because its sub-make
left out the ECO's rules, and the IR report stopped on a missing plotting
package until ``make python-deps`` installed it.

Testbench of the patch
----------------------

The patched bench was written from the interface specification alone,
without the RTL change at hand. All twelve runs pass in
Verilator on the patched RTL in about 5 s of simulation. Run with
``+keep_going`` on release 1.1's RTL, the new checks fail: every run on its
first ``CONFIG`` read (``0000041e``), ``test=regport`` 128 times,
``test=resets`` 48 times and ``test=random +seed=1`` in rounds 7 and 11.
The sign-off's mutants on the patched RTL caught 27 of 30 and 20 of 20;
the survivors over all modules are mutants 2, 3 and 16 of release 1.1, in
the register read, dispatch and queue prefix logic, and only one drawn
mutant fell on the new logic (the mapped-address decode), which was
caught. Ten hand-made variants of the new logic, each in a copy of the
RTL, were therefore run through the regport, resets, random and workload
runs, and every one was caught: no core-reset clear, a set without the
access gate, a clear on any write of ``ERROR_CAUSE``, a clear on data bit
0, 0x0034 decoded as mapped, ``BIST_CONTROL`` decoded as unmapped, only
address bits 6:0 decoded, a register-port reset that clears bit 3, a set
on writes only, and a write of ``STATUS`` that sets bit 3.

Whole sign-off run of run 14
----------------------------

``signoff run signoff/koshi_iex_eco1.toml -j 8 --record`` ran in the work
tree from 01:08 to 01:53 UTC on 2026-12-24 with exit code 0::

    SIGNOFF PASS koshi_iex_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` wrote the ``koshi_iex_eco1`` rows of ``signoff.csv``. The
summary, the worst slack of each mode and corner and the ECO's own ends are
in ``excerpts/signoff_run14.txt``.

=============================  ==============  ==============
Worst slack (ps)               1.1 (run 12)    1.2 (run 14)
=============================  ==============  ==============
func, setup SS / FF            +40.7 / +344.3  +40.7 / +344.1
func, hold SS / FF             +62.7 / +24.8   +62.7 / +24.8
shift, setup SS / FF           +1009.8 /       +1009.8 /
                               +1061.2         +1061.2
shift, hold SS / FF            +46.6 / +17.5   +46.9 / +17.4
capture, setup SS / FF         +1009.8 /       +1009.8 /
                               +1061.2         +1061.2
capture, hold SS / FF          +45.1 / +17.5   +45.3 / +17.4
=============================  ==============  ==============

The worst hold, +17.4 ps in shift and capture at FF, keeps the block's 6 ps
margin. On the ECO's own ends the tightest are the register-port
crossing into ``read_hold[3]`` (+212.7 ps of its 1,111 ps bound at SS), the
spare flop's data input (+483.4 ps from the core reset at SS), and in shift
at FF the new chain links, +34.6 ps into the spare flop's scan input and
+40.1 ps into ``read_hold[5]``'s.

============================================  ================================
Figure                                        Run 14
============================================  ================================
Frozen: cells added, removed, resized, moved  0, 0, 0, 0
Nets rerouted                                 50 (plan: at most 60)
Clock tree                                    unchanged but the spare flop's
                                              new sink
Workload power, clock network                 102.792 mW, 3.493 mW
Static drop VDD / VSS                         1.9933% / 1.667%
Wire length                                   708,736 um (708,554 in run 12)
Lines, branches                               100%, 100%
Mutants, all modules and control logic        27 of 30, 20 of 20
Shift drop VDD / VSS, shift power             0.211% / 0.157%, 5.740 mW
SLVT share of the design cells                3.73% of 62,555
BIST signature                                6F0B529B15D0A6ED
Four-state reset                              0 failures of 3,880 checks
============================================  ================================

The mutant figures count the extra bench run, as in release 1.1; the
survivors over all modules are again mutants 2, 3 and 16.

Clean checkout of the release commit
------------------------------------

The release commit is 95d0c97. A fresh clone of it, beside the project,
with ``build/`` linked to an empty folder under ``/var/cache``, ran
``make signoff`` in one piece from 02:18:57 to 03:43:42 UTC on 2026-12-24:
the Python packages, synthesis, release 1.1's layout through GDS and
views, the ECO stage through the patched views, then the two sign-off runs
side by side, the own checks and the IR reports of both layouts. It ended
with exit code 0::

    SIGNOFF PASS koshi_iex: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 7 passed, 0 failed
    own checks: 7 passed, 0 failed
    SIGNOFF PASS koshi_iex_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check of each run passed against ``signoff.csv`` (18 of 18),
and the frozen check of the ECO's run passed against release 1.1's layout
as the clean build made it. The final DEF of release 1.1 and the patched
DEF of release 1.2 equal those of runs 12 and 14 byte for byte.

``signoff run signoff/koshi_iex_eco1.toml --release -j 4 --out
build/signoff/release_eco1`` ran on the same build from 02:36:54 to
03:43:08 UTC, started once ``make signoff`` had built the patched views,
beside the rest of it. It ended with exit code 0::

    SIGNOFF PASS koshi_iex_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

As a release counts them, without the extra bench run, the mutants were
caught 27 of 30 and 19 of 20 (mutants 2, 3, 16 and 104 survive, as in
release 1.1), and lines and branches were covered 100%. Both logs are cut
in ``excerpts/release_1.2.txt``.
