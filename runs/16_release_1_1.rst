Release 1.1
===========

This record gives the sign-off runs of release 1.1: the whole sign-off run
of run 12 in the work tree, then ``make signoff`` from a clean checkout of
the release commit and the release run of the sign-off command on that
build. A clean checkout is a fresh clone of the repository beside the
project, with ``build/`` linked by hand to an empty folder under
``/var/cache``, so that every stage runs from the sources.

Whole sign-off run of run 12
----------------------------

Run 12 is the layout that ``make layout`` made at commit eb6f592, with the
spare cells, the new clock structure and the 8 ps ECO aim. ``make layout``
ran again at commit a8dad8a, whose settings file of the ECO names the block
margin, and wrote a final DEF and netlist equal byte for byte to the first.
On it, ``signoff run signoff/koshi_iex.toml -j 8 --record`` ran from 19:20
to 20:13 UTC on 2026-12-23 with exit code 0::

    SIGNOFF PASS koshi_iex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote the run's figures to ``signoff.csv``, so the record
check was not compared in this run. Then ``make check-own`` ended with
"own checks: 7 passed, 0 failed" and ``make ir-reports`` wrote both IR
reports. The summary, the worst path of each mode, corner and check, the
drops and the own checks' figures are in ``excerpts/signoff_run12.txt``.

==========================================  ================================
Figure                                      Run 12
==========================================  ================================
Setup slack, worst (func, SS)               +40.7 ps
Hold slack, worst (shift and capture, FF)   +17.5 ps
Hold slack, func at FF                      +24.8 ps
Static drop VDD / VSS                       1.9933% (13.95 mV) / 1.667%
                                            (11.67 mV)
Workload power, of it in the macros         102.790 mW, 82.231 mW
Cell area, placed cells                     8,101.89 um2, 63,604 (1,064
                                            spare cells among them)
Wire length, vias                           708,554 um, 854,905
DRC, router violations                      0, 0
Lines, branches                             100%, 100%
Mutants, all modules and control logic      27 of 30, 20 of 20
Shift drop VDD / VSS, shift power           0.211% / 0.157%, 5.740 mW
Scan flops switching at most                13.78%
SLVT share of the design cells              3.73% of 62,540
BIST signature                              6F0B529B15D0A6ED
Four-state reset                            0 failures of 3,880 checks
==========================================  ================================

The mutant figures count the extra bench run of the configuration, which
catches mutant 104; a release run counts only the design's own runs.

Clean checkout of the release commit
------------------------------------

The release commit is afca54a. A fresh clone of it, with ``build/``
linked to an empty folder under ``/var/cache``, ran ``make signoff`` in one
piece from 20:53 to 22:04 UTC on 2026-12-23: the Python packages,
synthesis, the layout through GDS, the views, the clock report and the
target checks, the whole sign-off run, the project's own checks and the IR
reports. It ended with exit code 0 and these verdicts::

    python-deps: all 3 packages of scripts/python_packages.txt importable by python3
      block hold margin: worst hold 12.6 ps (shift, fast) against 6.0 ps, met
    SIGNOFF PASS koshi_iex: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 7 passed, 0 failed

Its final DEF and netlist are byte for byte those of run 12, and every
sign-off figure equals run 12's (setup +40.7 ps, hold +17.5 ps, 102.79 mW,
drop 1.9933% and 1.667%); the record check passed 18 of 18 items against
``signoff.csv``. The clock report met its 7 targets at each corner, and
the target check of the routed layout passed 85 of 85 items.

CI, ``.ci/run`` with an empty ``HOME`` in another fresh clone of the
release commit, passed in about 11 minutes ("checks: 5 passed, 0 failed").

On the clean build, ``signoff run signoff/koshi_iex.toml --release -j 8
--out build/signoff/release`` ran from 21:54 to 22:49 UTC, started once the
sign-off run of ``make signoff`` had ended, with exit code 0::

    SIGNOFF PASS koshi_iex: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of ``make signoff``, and the record check passed
18 of 18 items. Counting the design's own bench runs alone, as a release
does, the mutants are 27 of 30 (survivors 2, 3 and 16) and 19 of 20 in the
control logic (survivor 104), against bars of 26 and 14. The summary lines
of both runs are in ``excerpts/release_1.1.txt``.
