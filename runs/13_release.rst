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

The release commit is the one tagged ``release-1.0``. The verdicts of
``make signoff`` from a clean checkout of it, and of
``signoff run signoff/koshi_iex.toml --release`` on that build, are
recorded in the commit that follows it.
