Release 1.0
===========

This record gives the runs of ``make signoff`` from clean checkouts and the
release run of the sign-off command. Each clean checkout was a fresh clone
of the repository beside the project, with ``build/`` linked by hand to an
empty folder under ``/var/cache``, so that every stage ran from the
sources.

Clean checkout at commit 708536f
--------------------------------

``make signoff`` ran in one piece from 12:43 to 13:35 UTC on 2026-12-23:
synthesis, the layout through GDS, the views and the clock report, the
whole sign-off run, and the project's own checks. It ended with exit code 0
and these verdicts::

    SIGNOFF PASS koshi_iex: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 7 passed, 0 failed

The layout was the same as run 9: setup +26.3 ps, hold +2.3 ps, power
102.345 mW, drop 1.9907% (VDD) and 1.6661% (VSS), cell area 7,897.39 um2,
wire length 704,611 um and 61,606 placed cells, each equal to the figure of
the run in ``build/flow``. The record check compared the run's main figures
with ``signoff.csv`` and passed.

This commit's ``make views`` still left the bump table out of the
integration tables, which commit bc80514 mends; the IR reports of both
modes came with commit d8f6fc8.

Clean checkout at the release commit
------------------------------------

The release commit is 293e25c, tagged ``release-1.0``. A fresh clone of
it, with ``build/`` linked to an empty folder, ran ``make signoff`` in one
piece from 13:35 to 14:22 UTC, with exit code 0::

    SIGNOFF PASS koshi_iex: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 7 passed, 0 failed

It then wrote the IR reports of both modes in ``build/views/ir``, with the
bump table now in the integration tables. On that build,
``signoff run signoff/koshi_iex.toml --release -j 8`` ran from 14:30 to
15:08 UTC, with exit code 0::

    SIGNOFF PASS koshi_iex: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures were again those of run 9 (setup +26.3 ps, hold +2.3 ps,
1.9907% and 1.6661% of drop, 102.345 mW), and the record check passed 18
of 18 items. The summary lines of both runs, the last lines of the own
checks and both IR reports are in ``excerpts/release_1.0.txt``.

What stays open
---------------

Nothing is on the pending list. Outside the sign-off, the release notes
list what stays open: the bump-site requirement on the chip, the macro
clock lead at the slow corner (110.0 ps against 50 ps within 15 ps), the
2.3 ps shift hold margin at ``reg_wdata[4]``, the estimates that rest on
the typical-only macro views, capture power, and the mutants that survived
at the release (2, 3, 16 and 19 of 30, 104 of the 20 in control logic).
Commits after the release add tests for mutants 19 and 104 (run record
"Surviving mutants after release 1.0").
