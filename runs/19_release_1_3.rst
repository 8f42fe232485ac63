===========
Release 1.3
===========

This record gives the whole sign-off runs of release 1.3's first final
layout (run 19) and of its final layout (run 20) in the work tree, and the
verdicts of the clean builds of the first candidate commit and of the
release commit, each with the release run on that build.
``runs/signoff.csv`` holds run 20's figures.

Run 19 in the work tree
-----------------------

``signoff run signoff/koshi_iex.toml --record -j 8`` on the final layout of
run 19 (flow at commit c4df546), 07:41 to 08:14 UTC:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  crossings    8 of 8 items passed, 130 s
    PASS  lvs          7 of 7 items passed, 226 s
    PASS  equiv        6 of 6 items passed, 321 s
    PASS  macros       7 of 7 items passed, 326 s
    PASS  bench        17 of 17 items passed, 584 s
    PASS  rtl          6 of 6 items passed, 619 s
    PASS  coverage     3 of 3 items passed, 737 s
    PASS  parasitics   3 of 3 items passed, 788 s
    PASS  electrical   19 of 19 items passed, 788 s
    PASS  slack        51 of 51 items passed, 789 s
    PASS  corners      14 of 14 items passed, 789 s
    PASS  routing      6 of 6 items passed, 830 s
    PASS  drc          3 of 3 items passed, 944 s
    FAIL  gatesim      23 of 24 items passed, 978 s
            fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 468 lane 0: completion of rob 139, which is not in flight, afte
    PASS  power        4 of 4 items passed, 1029 s
    PASS  mutants      2 of 2 items passed, 1093 s
    PASS  ir           2 of 2 items passed, 1107 s
    PASS  clocks       30 of 30 items passed, 1946 s
    PASS  constrained  26 of 26 items passed, 1946 s
    PASS  exceptions   3 of 3 items passed, 1946 s
    PASS  sdc          31 of 31 items passed, 1947 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        5 of 6 items passed, 0 s
            fail power_mw: 102.03 (at most 100.7)
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL koshi_iex (not signed off): 26 passed; failed: gatesim, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout (``make check-own``) passed 7
of 7: scan shift through every chain without and with the routed delays,
BIST on the final netlist without and with the routed delays, the
four-state reset, the shift IR drop and the SLVT share.

Run 20 in the work tree
-----------------------

Run 20 is release 1.3's final layout: the macros' own clock gates (RTL at
commit 695e8b3), the chain headed by the core reset synchronizer's output
stage (72384f3) and the macro clock branch that goes with the gates
(605fc5d). ``signoff run signoff/koshi_iex.toml --record -j 8`` on it ran
from 14:58 to 15:40 UTC, beside the own checks, the ECO stage's fault runs
and the clean build below, which slowed its timing audits:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 41 s
    PASS  placement    4 of 4 items passed, 44 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  crossings    8 of 8 items passed, 126 s
    PASS  lvs          7 of 7 items passed, 280 s
    PASS  rtl          6 of 6 items passed, 320 s
    PASS  equiv        6 of 6 items passed, 612 s
    PASS  bench        17 of 17 items passed, 693 s
    PASS  electrical   19 of 19 items passed, 855 s
    PASS  parasitics   3 of 3 items passed, 857 s
    PASS  slack        51 of 51 items passed, 860 s
    PASS  corners      14 of 14 items passed, 860 s
    PASS  macros       7 of 7 items passed, 912 s
    PASS  routing      6 of 6 items passed, 962 s
    PASS  coverage     3 of 3 items passed, 966 s
    PASS  power        4 of 4 items passed, 999 s
    PASS  drc          3 of 3 items passed, 1107 s
    PASS  gatesim      24 of 24 items passed, 1139 s
    PASS  ir           2 of 2 items passed, 1163 s
    PASS  mutants      2 of 2 items passed, 1252 s
    PASS  clocks       30 of 30 items passed, 2458 s
    PASS  constrained  26 of 26 items passed, 2458 s
    PASS  exceptions   3 of 3 items passed, 2461 s
    PASS  sdc          31 of 31 items passed, 2462 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS koshi_iex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst setup over every mode at SS is +40.9 ps (func), worst hold over every
mode at SS and FF +9.5 ps (capture at FF), the static drop 1.357% on VDD and
1.130% on VSS, and the workload power 73.53 mW, of it 54.34 mW in the
macros (32.74 mW from their Liberty and 1.8 mW each from the limits).
``make check-own`` on the same layout passed 7 of 7, ``make ir-reports``
wrote the reports of both modes, and ``make eco-faults``, with trial edit
lists written again from this layout's spares, saw each of its five stops
fail and the pair of inverters proved equal to the RTL.

``make power-split`` gives the clock network 3.52 mW, the registers 7.44
mW, the hold cells 0.16 mW and the other logic 8.07 mW. It puts the macro
branch's buffers with the core tree (its part "macro branch" reads 0
cells), since it finds the branch by the macros' root gate driving the
macros, which now sits one gate further up; the total is not affected.

Clean build of the release commit
---------------------------------

The release commit is ab925ca (the commits after it change only the
records and documents). A fresh clone of it, with ``build/`` linked to an
empty folder under ``/var/cache``, ran ``make signoff`` from 15:47:34 to
16:42:09 UTC. Its final DEF is byte for byte run 20's. It exited with
status 0::

    PASS  goals        6 of 6 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS koshi_iex: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 7 passed, 0 failed
    ir reports: build/views/ir/ir_func.rpt written
    ir reports: build/views/ir/ir_shift.rpt written

``signoff run signoff/koshi_iex.toml --release -j 6 --out
build/signoff/release`` ran on that build from 15:54:45 to 16:45:57 UTC,
beside the rest of ``make signoff``, and exited with status 0::

    SIGNOFF PASS koshi_iex: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first clean build of commit ccc7e3d, whose ``runs/signoff.csv`` still
held run 19's figures, was stopped before its record check, which compares
the figures with that file and would have failed on the power; ab925ca
holds run 20's.

A fresh clone of ab925ca run by ``.ci/run`` with an empty ``HOME`` and
``CI=true`` passed its five checks (ci-bench, synth, layout-place, equiv,
early).

Clean build of the first candidate
----------------------------------

The first candidate was commit 89d174d. A fresh clone of it, with ``build/`` linked to an
empty folder under ``/var/cache``, ran ``make signoff`` from 09:21:46 to
10:17 UTC. Its final DEF is byte for byte run 19's. It exited with status
2::

    FAIL  gatesim      23 of 24 items passed
    FAIL  goals        5 of 6 items passed
            fail power_mw: 102.03 (at most 100.7)
    PASS  record       18 of 18 items passed
    SIGNOFF FAIL koshi_iex (not signed off): 27 passed; failed: gatesim, goals;
      not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 7 passed, 0 failed
    ir reports: build/views/ir/ir_func.rpt written
    ir reports: build/views/ir/ir_shift.rpt written

The gatesim failure is the testbench's resets run on the final netlist,
as in run 19 (README, section "Open").

Release run of the first candidate
----------------------------------

``signoff run signoff/koshi_iex.toml --release -j 4`` started on that
build at 09:39 UTC, beside the rest of ``make signoff``. Its gatesim check
failed on the same run (``final/test=resets``, seeds 1 to 3 and all ones),
so it cannot pass; its last checks had not ended when this record was
written, and its final line is not recorded.
