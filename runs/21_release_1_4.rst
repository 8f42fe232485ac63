===========
Release 1.4
===========

This record gives the whole sign-off run of release 1.4's final layout
(run 27) in the work tree, and the verdicts of the clean build of the
release commit with the release run on that build. ``runs/signoff.csv``
holds run 27's figures.

Run 27 in the work tree
-----------------------

``signoff run signoff/koshi_iex.toml --record -j 8`` on the final layout of
run 27 (flow at commit 6cded22, the targets at b6aafd3), 19:13 to 19:53 UTC,
beside the own checks and the ECO stage's fault runs:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 44 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  crossings    8 of 8 items passed, 263 s
    PASS  equiv        6 of 6 items passed, 311 s
    PASS  lvs          7 of 7 items passed, 329 s
    PASS  macros       7 of 7 items passed, 373 s
    PASS  parasitics   3 of 3 items passed, 646 s
    PASS  electrical   19 of 19 items passed, 646 s
    PASS  slack        51 of 51 items passed, 647 s
    PASS  corners      14 of 14 items passed, 647 s
    PASS  rtl          6 of 6 items passed, 795 s
    PASS  bench        17 of 17 items passed, 804 s
    PASS  coverage     3 of 3 items passed, 1062 s
    PASS  power        4 of 4 items passed, 1112 s
    PASS  routing      6 of 6 items passed, 1178 s
    PASS  ir           2 of 2 items passed, 1231 s
    PASS  drc          3 of 3 items passed, 1234 s
    PASS  gatesim      24 of 24 items passed, 1280 s
    PASS  mutants      2 of 2 items passed, 1390 s
    PASS  clocks       30 of 30 items passed, 2374 s
    PASS  constrained  26 of 26 items passed, 2374 s
    PASS  exceptions   3 of 3 items passed, 2374 s
    PASS  sdc          31 of 31 items passed, 2375 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_issues_per_cycle=4 bench_steady_start_ns=1641 bench_steady_end_ns=3641 synth_cells=48444 die_area_um2=19607 core_area_um2=19038 cell_area_um2=7817.6 wire_length_um=7.1632e+05 power_mw=119.15 period_ns=1 setup_slack_ns=0.052749 hold_slack_ns=0.009108 timed_endpoints=36315 exceptions=28 excepted_endpoints=1090 max_delays_ns=3.5
    SIGNOFF PASS koshi_iex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout (``make check-own``) passed 7
of 7, ``make macro-activity`` found every macro read, written and clocked
in every cycle of the power window, ``make ir-reports`` wrote the IR
reports of both modes, and ``make eco-faults`` passed.

Clean build of the release commit
---------------------------------

Release 1.4 is commit a51b5ff. In a fresh clone of it, with ``build/``
linked to an empty folder under ``/var/cache``, ``make signoff`` ran from
20:25 to 21:21 UTC and ended with exit status 0. Its final DEF is byte for
byte run 27's. The sign-off run in it read::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS koshi_iex: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the steps after it::

    own checks: 7 passed, 0 failed
    ir reports: build/views/ir/ir_func.rpt written
    ir reports: build/views/ir/ir_shift.rpt written
    macro activity: passed, every macro read, written and clocked in every cycle of the window

Release run
-----------

``signoff run signoff/koshi_iex.toml --release -j 6 --out
build/signoff/release`` on that build, 20:32 to 21:21 UTC, beside the clean
build's own sign-off run, ended with exit status 0::

    PASS  power        4 of 4 items passed, 1337 s
    PASS  ir           2 of 2 items passed, 1558 s
    PASS  gatesim      24 of 24 items passed, 1636 s
    PASS  clocks       30 of 30 items passed, 2917 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS koshi_iex: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI
--

``.ci/run`` in a fresh clone of a51b5ff with an empty ``HOME`` and
``CI=true`` passed 5 checks (ci-bench, synth, layout-place, equiv, early)
and failed none.
