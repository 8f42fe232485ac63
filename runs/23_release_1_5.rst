===========
Release 1.5
===========

This record gives the whole sign-off runs of release 1.5's two outlines in
the work tree, outline A's final layout (run 27, release 1.4's) under the
renewed limits and outline B's final layout (run 29), and the verdicts of
the clean build of the release commit with the release runs on that build.
``runs/signoff.csv`` holds both outlines' figures.

Both outlines in the work tree
------------------------------

``signoff run signoff/koshi_iex.toml --record -j 8`` on run 27 (started at
22:22 UTC, report written at 23:03) and ``signoff run
signoff/koshi_iex_b.toml --record -j 8`` on run 29 (started at 22:48 UTC,
report written at 23:29) both ended in SIGNOFF PASS with 28 checks and
every goal met. ``runs/excerpts/signoff_release_1_5_work_tree.txt`` holds
both outputs. The lines that differ between them:

::

    outline A  figures: ... die_area_um2=19607 ... cell_area_um2=7817.6 wire_length_um=7.1632e+05 power_mw=121.55 period_ns=1 setup_slack_ns=0.052749 hold_slack_ns=0.009108 ...
    outline A  PASS  ir   drop/VDD 2.2499 % (at most 2.4), drop/VSS 1.9017 %
    outline B  figures: ... die_area_um2=19592 ... cell_area_um2=7791.5 wire_length_um=7.1018e+05 power_mw=121.18 period_ns=1 setup_slack_ns=0.029323 hold_slack_ns=0.010145 ...
    outline B  PASS  ir   drop/VDD 2.148 % (at most 2.4), drop/VSS 1.897 %
    SIGNOFF PASS koshi_iex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS koshi_iex_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

On outline B the project's own checks passed 7 of 7 (``make OUTLINE=b
check-own``), ``make OUTLINE=b macro-activity`` and ``make macro-activity``
found every macro read, written and clocked in every cycle of each run's
power window, and ``make ir-reports`` wrote the IR reports of both modes of
each outline. Outline A's own checks are run 27's (7 of 7): its final DEF
and netlist, rebuilt by the flow of release 1.5 in the work tree, are
byte-identical to run 27's. Outline B's, built a second time after its
settings gained the area target and a comment, are byte-identical to run
29's. ``make OUTLINE=b eco-faults``, ``census-faults``, ``handoff-fault``,
``check-targets-outline-fault`` and ``ir-floorplan-fault`` passed.

Clean build of the release commit
---------------------------------

A fresh clone of the release commit 7eff973, with ``build/`` linked to an
empty folder under ``/var/cache``, ran ``make signoff`` from 23:47 to
00:50 UTC. It synthesized once, built both outlines side by side and
ended without an error from make, so with exit status 0:

::

    === outline a
    SIGNOFF PASS koshi_iex: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 7 passed, 0 failed
    ir reports: build/views/ir/ir_func.rpt written
    ir reports: build/views/ir/ir_shift.rpt written
    macro activity: passed, every macro read, written and clocked in every cycle of the window
    === outline b
    SIGNOFF PASS koshi_iex_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 7 passed, 0 failed
    ir reports: build/b/views/ir/ir_func.rpt written
    ir reports: build/b/views/ir/ir_shift.rpt written
    macro activity: passed, every macro read, written and clocked in every cycle of the window

Each run's record check passed 18 of 18 against ``runs/signoff.csv``, and
its figures equal the work tree's. Both final DEFs and netlists are
byte-identical to run 27's and run 29's. The clock report met 9 of 9
targets at each corner and the target check 87 of 87 on each outline; the
pin list and pin order checks passed on both, and outline B's hand-off
compare found its 14 renamed views equal to the signed-off views but for
the name.

Release runs
------------

On that build, ``signoff run signoff/koshi_iex.toml --release -j 6 --out
build/signoff/release`` and ``signoff run signoff/koshi_iex_b.toml
--release -j 6 --out build/signoff/release_b`` ran side by side from 00:44
to 01:34 and 01:36 UTC, after the clean build's own sign-off runs had ended
(``runs/excerpts/release_1_5.txt``):

::

    SIGNOFF PASS koshi_iex: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS koshi_iex_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Two earlier starts of outline A's release run, beside the clean build's
two sign-off runs, left the machine with 3 GB of its 47 GB free, so both
were stopped before they ended. The runs above started once the clean
build's sign-off runs had ended.

CI
--

``.ci/run`` in a fresh clone of 7eff973 with an empty ``HOME`` and
``CI=true``: 6 passed, 0 failed in 14 min 47 s (ci-bench, synth,
layout-place, equiv, early, layout-place-b).
