Second whole sign-off run
=========================

Run 7 took the current netlist (depth 30, the frozen RTL) through the flow
at commit 1f953cd: placement, clock tree, routing with three rounds of
repair at global route, the ECO stage in one session per mode, fill, GDS and
views. The whole sign-off command then ran at commit f9d119c, in 43 minutes
on 8 cores.

Flow figures
------------

===================================  ==================================
Figure                               Value
===================================  ==================================
Placement, ideal clocks              setup -15.5 ps, hold +17.2 ps
After the clock tree                 setup +33.9 ps, hold +0.9 ps
Global route, after repair           overflow none short of tracks
Detailed route                       0 violations
Extracted, flow constraints          setup +29.6 ps, hold +7.5 ps
ECO, shift round                     hold -38.1 to +13.8 ps, 261 cells,
                                     376 nets rerouted, 0 violations
ECO, func and capture rounds         nothing to repair
===================================  ==================================

Sign-off
--------

::

    PASS  lock, placement, size, structure, grid, design, crossings, lvs,
          equiv, macros, rtl, bench, coverage, parasitics, electrical,
          slack, corners, gatesim, drc, routing, power, mutants, clocks,
          constrained, exceptions, sdc, goals
    FAIL  ir   drop/VDD: 6.1683 % (at most 2.4), 43.2 mV at
               g_copy[0].g_bank[2].u_bank.u_ram (5.044, 26.88)
               drop/VSS: 4.7991 % (at most 2.4), 33.6 mV at
               g_copy[1].g_bank[1].u_bank.u_ram (170.932, 26.88)
    SIGNOFF FAIL koshi_iex (not signed off): 27 passed; failed: ir

The worst func setup path runs from a dispatch port register into the
queue's compaction selects, +41.1 ps at SS. The worst hold is +15.3 ps, from
``reg_addr[3]`` to its core-side register in shift at FF, which the shift
round of the ECO repaired. Power at the workload is 102.7 mW. The excerpt
``excerpts/signoff_run7.txt`` has the summary and the worst path of every
mode and corner.

===============  ========================  ==========
Item             Run 6 (stale netlist)     Run 7
===============  ========================  ==========
slack            45 of 51                  51 of 51
equiv, rtl       142 registers differ      pass
gatesim          20 of 24                  24 of 24
clocks           29 of 30                  30 of 30
constrained      25 of 26                  26 of 26
ir, VDD          6.12%                     6.17%
===============  ========================  ==========

The project's own checks on the final netlist: scan shift passes on all 16
chains, shift IR 0.24% with at most 13.8% of scan flops switching, SLVT
8.9% of cells, BIST on the netlist passes with the model's signature. The
four-state reset check fails on scan outputs 0, 1, 2, 12, 13, 14 and 15,
which stay unknown in func because their chains end on datapath flops
without a reset; every control output is known.

Left open
---------

The IR drop misses by a factor of about 2.5. The average drop is 8.8 mV
(1.3%). The drop report gives each macro one node on its M4 rails, and the
worst are those of the outer register-file columns under the M7 bands, where
the macro current has to reach the M7 straps beside the band through M5 and
M6. The grid over and beside the macro columns is the next work, judged by
the sign-off command's IR check rather than the floorplan's own estimate,
which spread the macro power over the macro area and read half the drop.
