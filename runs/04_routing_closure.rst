Routing closure
===============

Run 4 stopped at global route with the wakeup loop 156 ps short and the
router over capacity beside the inner macro columns. This record covers the
three layouts that followed on the same depth-30 netlist.

Cause
-----

Heat maps drawn from the global router's congestion report showed every
overflowing cell horizontal and over or beside an inner macro column, the
east one worst. Over a macro only M6 runs horizontally, and the macro grid's
M6 and M7 straps took about 27% of its tracks there, while about 1,200 nets
crossed each inner column. The middle third between the inner columns held
about 57% of the registers but only 40% of the free rows, so the placer
pulled cluster 1's registers into the middle and pushed the queue and ready
table east of the east column, which lengthened the wakeup loop.

Fixes and results
-----------------

Layout A spread the north and south pins by script in data-flow order,
moved the four M7 bands over the macro columns, kept the macro grid to M5
straps so that the core's M6 runs over the macros, and fixed the core size.
Global routing still failed (peak 167%), and the floorplan IR rose to 3.68%
because the outer macros were fed over 12 um of M6 from the first M7 strap
beyond their band.

Layout B moved the inner columns 10 um outward (column pitch 40 um) to widen
the middle to 70 um, and ended the outer bands 1 um past their columns, with
the two inner bands 19.0 um wide (33.3% of the width in all).

===============================  ============================  ===========================
Figure                           Run 4                         Layout B
===============================  ============================  ===========================
Global route, before repair      -283 ps                       -146 ps
Global route, after repair       -156 ps, TNS -5,480 ps         -11.5 ps, TNS -13.8 ps
Tracks over adjusted capacity    10,174, peak 145%             4,633, peak 121%, none short
Detailed route                   not started                   0 violations in 27 s
Extracted, flow constraints      \-                            setup +8.9 ps, hold +2.7 ps
Floorplan IR at 1.25x (VDD)      2.36%                         3.00% (limit 3%)
===============================  ============================  ===========================

Register regions for each cluster and for the issue logic were also tried.
The placer treats them as fences and stopped for lack of free rows for the
other cells, so they were dropped.

The ECO stage was tried on a copy of the routed database with 15 ps setup
and 5 ps hold margins: 929 cells new or resized, 1,845 nets rerouted, no
violation, setup +8.9 to +16.4 ps and hold +2.7 to +9.4 ps.

Left open
---------

A sign-off timing run on layout B passed the electrical check (19 of 19)
and every internal path, but failed setup from ``scan_in[0]`` in func mode
(-401 ps: shift hold buffers on a chain that starts on a ``reg_clk`` flop,
under the one-period crossing bound) and on ``scan_out[12]`` (-84 ps), and
hold from the register-port inputs to their core-side registers in shift and
capture (-78 ps), since the flow timed those inputs on ``reg_clk`` alone.
The func constraints now make the scan ports false paths with their proof,
and the flow's constraints time the register-port inputs on ``test_clk`` as
well. The floorplan IR meets its limit with no margin, and the clock tree
(about 380 ps) was not shortened.
