Static IR drop
==============

Run 7 passed every sign-off check but static IR drop: 6.17% on VDD and 4.80%
on VSS against the 2.4% limit at the workload power (102.7 mW). This record
covers where the drop lay, the flow's IR stage that now agrees with the
sign-off check, the grid and bump candidates that were judged with it, and the
routed layout that confirmed the chosen one with the sign-off check.

Where the drop lay
------------------

Each of the twelve macros draws 6.84 mW (9.8 mA): 5.04 mW from the internal
power of the kit's Liberty view at the workload, and the 1.8 mW per macro that
the limits add. The twelve draw 82 mW of the 102.7 mW. The IR check puts a
macro's current at its centre, tied to the middle of each of its 18 M4 rails
of that supply, so every macro is a 9.8 mA point load.

``scripts/ir_split.py`` reads the grid network that the flow's IR stage writes
(``write_pg_spice``, with the check's sheet and cut resistances and feed
points), loads it with the instance powers of the check's power report at the
terminals of the check's voltage file, solves it, and walks from the worst
terminal to a feed point along the resistor that carries the most current out
of each node. On run 7 the solved terminal drops came within 3.1 mV (VDD) and
1.1 mV (VSS) of the check's, so the split is good to about 7%.

===========================================  ===========================  ===========================
Leg of the walk (run 7)                      VDD, g_copy[0].g_bank[2]     VSS, g_copy[1].g_bank[1]
===========================================  ===========================  ===========================
Local: M4 rail, V4, M5, V5                   9.3 mV (M4 7.2)              9.6 mV (M4 7.4)
M6 out of the M7 band, V6, M7                17.7 mV (M6 16.5)            7.9 mV (M6 6.7)
M7-M8 vias, M8, M8-M9 vias, M9 to the bump   17.7 mV (M8 13.5, M9 3.6)    16.7 mV (M8 14.7, M9 1.2)
Total                                        44.7 mV                      34.2 mV
Check's worst terminal                       43.2 mV (6.17%)              33.6 mV (4.80%)
===========================================  ===========================  ===========================

The worst VDD macro sat under the west outer band, 15 um of M6 from the first
M7 strap beyond it, and about 54 um from the nearest VDD bump, which the walk
reached over 43 um of M8. Its VSS mirror in the south-east had a VSS bump
beside it but a shorter M6 run. The drop maps of run 7 by layer are
``ir/run7_VDD.png`` and ``ir/run7_VSS.png``.

The IR stage
------------

The floorplan IR stage used to spread each macro's 1.8 mW over its area, used
the flow's own resistances (with M8 and M9 about 30 times too conductive) and
fed the grid over a whole 16 um pad, so it read about half of the check's
drop. It now runs in OpenROAD on the placed layout, as the check does, with
the kit's sheet and cut resistances, the macro power at the macro's centre,
the logic power of run 7 (20.6 mW) spread over the cells by area, and the same
feed points as the sign-off configuration, which it writes. The router's own
power-grid analysis models a macro's rails differently, so it is not used for
this stage.

=====================================  ===============  ===============
Run 7                                  VDD              VSS
=====================================  ===============  ===============
Sign-off IR check                      6.17%            4.80%
IR stage on the routed layout          6.17%            4.80%
IR stage on the placed layout          6.16%            4.76%
=====================================  ===============  ===============

Candidates
----------

Each candidate ran the floorplan, grid and placement stages and the IR stage,
about a minute together. Figures are the stage's, on the placed layout.

===  ====================================================================  ======  ======  ===========
Try  Change                                                                VDD     VSS     Placement
===  ====================================================================  ======  ======  ===========
A    bands beside the columns, M7 straps over the macros every 2.16 um     3.82%   3.37%   \-
B1   A, bump grid moved 25 um in y to three rows (6 bumps a rail)           3.08%   2.45%   +7.3 ps
B2   A, M8 and M9 straps 2.0 um wide                                        3.04%   2.81%   -11.0 ps
B3   A with both                                                            2.52%   2.08%   -11.0 ps
C1   B3, M5 every 1.08 um and M7 every 1.44 um over the macros              2.15%   1.75%   -25.5 ps
C2   C1, feed points every 2 um along each strap under a pad                1.99%   1.67%   -25.5 ps
C3   C1, bump grid moved 6 um west                                          2.27%   1.72%   -25.5 ps
===  ====================================================================  ======  ======  ===========

After A the M6 leg was gone (about 1 mV) and the top grid was most of what
was left. On C2 the worst VDD macro, the middle one of the east outer column,
splits into 2.3 mV local, 0.9 mV on M6 and M7 and 11.6 mV on M8 and M9: it
lies about 50 um from the nearest VDD bump, since the middle row of bumps puts
a VSS bump beside it. The west middle macro is its VSS mirror. M8 and M9 are
at the rule deck's widest strap (2.0 um) and its spacing at that width
(1.0 um), so the top grid has no more width to give. C2 was taken.

Routed layout
-------------

Layout D took C2 through the flow to GDS (flow at commit 844630a, ECO stage as
at 86472af) and the sign-off command's power and IR checks alone.

==================================  ==============================  ==============================
Figure                              Run 7                           Layout D
==================================  ==============================  ==============================
Global route, before repair         \-                              -97.5 ps
Global route, after repair          \-                              +7.9 ps, 6,624 tracks over
                                                                    adjusted capacity, none short
Detailed route                      0 violations                    0 violations
Extracted, flow constraints         \-                              setup +42.1 ps, hold +4.3 ps
Power (sign-off)                    102.7 mW                        102.5 mW
IR drop, VDD (sign-off)             6.17% (43.2 mV)                 1.99% (13.9 mV)
IR drop, VSS (sign-off)             4.80% (33.6 mV)                 1.68% (11.8 mV)
Average drop, VDD                   8.8 mV                          5.1 mV
==================================  ==============================  ==============================

The IR stage read 1.99% and 1.67% on layout D's placement, within 0.01 points
of the check. The whole sign-off run of the final layout is recorded in its
own run record.

Not checked here
----------------

Layout D had no timing, DRC or LVS run of the sign-off command, and its shift
IR drop was run only by the project's own check afterwards. The drop depends
on where the chip's bump grid falls on the block: the figures hold for bump
rows 5.62 um above the block's south edge and bump columns 13.13 um from its
west edge, which the integration notes require (design review case F1).
