===========
Release 1.3
===========

This record gives the whole sign-off run of release 1.3's final layout
(run 19) in the work tree, whose figures ``runs/signoff.csv`` holds, and
the verdicts of the clean build of the release commit and of the release
run on that build.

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

Clean build of the release commit
---------------------------------

The release commit is 89d174d (the commits after it change only documents
and the layout picture). A fresh clone of it, with ``build/`` linked to an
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

Release run
-----------

``signoff run signoff/koshi_iex.toml --release -j 4`` started on that
build at 09:39 UTC, beside the rest of ``make signoff``. Its gatesim check
failed on the same run (``final/test=resets``, seeds 1 to 3 and all ones),
so it cannot pass; its last checks had not ended when this record was
written, and its final line is not recorded.
