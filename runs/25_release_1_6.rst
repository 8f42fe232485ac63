===========
Release 1.6
===========

This record gives the verdicts of release 1.6, commit a187ef0: the clean
build of that commit with ``make signoff``, the release runs of both
outlines on that build, and the CI run in a fresh clone. Release 1.6
changes no design file, so both outlines' final layouts are release 1.5's,
run 27 (outline A) and run 29 (outline B).

Clean build of the release commit
---------------------------------

A fresh clone of a187ef0, with ``build/`` linked to an empty folder under
``/var/cache``, ran ``make signoff`` from 03:22 to 04:34 UTC. It ended with
exit status 0:

::

    === outline a
    SIGNOFF PASS koshi_iex: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 8 passed, 0 failed
    ir reports: build/views/ir/ir_func.rpt written
    ir reports: build/views/ir/ir_shift.rpt written
    ir reports: build/views/ir/ir_capture.rpt written
    macro activity: passed, every macro read, written and clocked in every cycle of the window
    === outline b
    SIGNOFF PASS koshi_iex_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 8 passed, 0 failed
    ir reports: build/b/views/ir/ir_func.rpt written
    ir reports: build/b/views/ir/ir_shift.rpt written
    ir reports: build/b/views/ir/ir_capture.rpt written
    macro activity: passed, every macro read, written and clocked in every cycle of the window

``runs/excerpts/release_1_6.txt`` holds this summary, outline A's list of
checks and the release runs' verdicts. Both sign-off runs passed the lock check with no pending list, and the
record check (18 of 18 items) against ``runs/signoff.csv``. The final DEF
and netlist of each outline are byte-identical to those of runs 27 and 29
(SHA-256 ``ee852f6e...`` and ``0afb1ddb...`` for outline A, ``44a51530...``
and ``c70f15b6...`` for outline B). The own checks now number eight with
the capture IR check, and every figure equals the work tree's:

======================================  ======================  ======================
Figure                                  Outline A               Outline B
======================================  ======================  ======================
Setup at SS, every mode (sign-off)      +52.7 ps                +29.3 ps
Hold, SS and FF, every mode (sign-off)  +9.1 ps                 +10.1 ps
Power in the four-issue window          121.55 mW               121.18 mW
Shift drop (own check)                  0.185%                  0.184%
Capture power, drop (own check)         64.5 mW, 1.932%         52.2 mW, 1.678%
======================================  ======================  ======================

Release runs on that build
--------------------------

On that build, ``signoff run signoff/koshi_iex.toml --release -j 6 --out
build/signoff/release`` (04:23 to 05:10 UTC) and ``signoff run
signoff/koshi_iex_b.toml --release -j 6 --out build/signoff/release_b``
(04:23 to 05:12 UTC) ran beside the clean build's own checks and ended:

::

    SIGNOFF PASS koshi_iex: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS koshi_iex_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was pending in either run.

CI
--

``.ci/run`` in a fresh clone of a187ef0, with an empty ``HOME`` and
``CI=true``, passed 6 checks and failed none in 14 min 36 s (``ci-bench``,
``synth``, ``layout-place``, ``equiv``, ``early``, ``layout-place-b``). The
lock check in ``ci-bench`` passed without ``tb/pending``.

What was not run
----------------

The fault runs (``make check-own-faults``, ``census-faults``,
``flow-faults``, ``eco-faults``) are not part of ``make signoff`` and were
not run on the clean build. The capture check's fault run was run on both
outlines, and the shift check's on outline A, in the work tree after the
test-mode IR script changed and before the release commit (run record
"Capture power and drop"). The other fault runs were last run in release
1.5, and release 1.6 changes none of the scripts they judge.
