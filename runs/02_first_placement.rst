First placement
===============

The first netlist of the complete RTL (depth 32, 51,186 cells) was taken
through the floorplan, the power grid, static IR on the floorplan, the scan
swap and stitch, and timing-driven placement with ideal clocks.

Results
-------

=====================================  ===================================
Figure                                 Value
=====================================  ===================================
Core                                   177.98 x 111.24 um, 48.03%
Utilization after placement            53.6% (scan flops, port buffers, repair)
Static IR on the floorplan, 1.25x      VDD 2.45%, VSS 2.28% (limit 3%)
Setup at SS, ideal clocks              WNS 0, worst slack +11.2 ps
Wakeup and select loop                 +24.6 ps
ALU and bypass loop                    +34.9 ps
Hold, ideal clocks                     +18.8 ps
Floorplan and scan target check        80 passed, 0 failed
=====================================  ===================================

The IR estimate spreads 3 W/mm2 of logic power over the cells by area and
adds 1.8 mW for each macro, scaled by 1.25. The stock M7 density with no M7
straps over the macros gave 9.9% of drop, so dense M5, M6 and M7 straps
were put over the macros and M7 straps every 5.4 um between the bands.
Widening that M7 spacing to 10.8 um raised the drop to 3.6%.

Fault found
-----------

The scan groups followed the RTL's clock wiring and held 1,009, 1,541, 2,175
and 922 flops. Group 2 clocked 38.5% of the scan flops on its edges, where
the plan asks for equal shares. The control block (register port core side,
settings, counters, BIST) was moved to group 0 and the load data registers
to group 3. The next run gave 1,485, 1,445, 1,301 and 1,320 flops, none above
27% of the total.

The shift phase counter had been swapped to a scan flop with its scan input
left open, so the equivalence check refused the placed netlist. The swap now
leaves it a plain flop, and the placed netlist is proved equal to the RTL.

Not checked
-----------

No clock tree, so neither hold nor port budgets were judged. The picture of
this run was not kept.
