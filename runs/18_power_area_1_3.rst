==========================
Release 1.3 power and area
==========================

Release 1.3 lays the block out anew from release 1.2's function, now in the
RTL, to take back the power and area that release 1.2's clock structure and
hold repair spent. The release notes, section "Release 1.3", "Plan of the
change", give the causes and the changes. This record gives what each
change did on the way, by run, and what failed. Release 1.2's figures come from its final layout
(run 14) and its whole sign-off run; release 1.3's from the final layout
(run 19) and its whole sign-off run, unless a row names another run. Both
were measured by the same scripts: the power split
(``scripts/power_split.py``) on the sign-off's power table, the hold-cell
census and area of the routed target check, and the flow's clock report.

Causes found
------------

Release 1.2's power split at the workload (TT, 102.79 mW) put 82.23 mW in
the macros, 3.49 mW in the clock network, 7.56 mW in the registers, 1.38 mW
in 5,828 hold cells and 8.12 mW in the other logic. Three causes stood
behind the clock and hold figures.

* Synthesis mapped each clock root multiplexer to a product of three sums.
  The clock reached the root on two pins whose arcs take 17.5 and 36.4 ps
  at FF, and the timer took the fast one for every launch and the slow one
  for every capture. The first trial's report showed it on an input-port
  path::

      17.50   54.50 ^ _052077_/Y (OA222x2_ASAP7_75t_R)      launch, early
      36.41   78.68 ^ _052077_/Y (OA222x2_ASAP7_75t_R)      capture, late

* The nine SLVT delays behind the core multiplexer (151.6 ps at SS) made the
  macro clock lead at both corners, and the register-port root then took
  twelve LVT delays to follow.
* 3,601 hold cells of the tree stage stood in chains of five to nine
  ``BUFx2`` in front of about 580 input-port registers, and the repair on
  global routes padded 2,051 more ends that met hold narrowly, 1,697 of
  them scan links.

Runs
----

======  =====================================================  ==========  ======  ========  =========  =======
Run     Change                                                 Power (mW)  Hold    Area      Insertion  Setup
                                                                           cells   (um2)     SS (ps)    (ps)
======  =====================================================  ==========  ======  ========  =========  =======
14      Release 1.2                                            102.79      5,828   7,982.8   498.5      +40.7
15      Roots without consensus term, SLVT tree and macro      101.31      825     7,512.5   254.5      +52.1
        branch, no register delays, delay cells, no narrow
        padding
16      West pins from the pin list (by the pin placer)        \-          \-      \-        \-         \-
17      Clock gates in the RTL (first form), SLVT tree         100.22      \-      \-        254.5      \-
17 LV   The same with an LVT tree                              99.90       \-      \-        \-         \-
18      LVT tree and threshold recovery                        101.39      \-      \-        290.6      \-
19      Final: consensus term kept with its arcs disabled,     102.03      1,118   7,546.2   320.8      +55.8
        SLVT roots, sink clusters of 15 um at most
======  =====================================================  ==========  ======  ========  =========  =======

Power is the sign-off's power check on the routed layout. Hold cells and
area come from the target check, insertion from the clock report at SS and
setup from the sign-off's slack check where it was run, else a dash.

Run 15 took the clock and hold changes of the plan at once. The registers'
mean insertion at SS fell from 498.5 to 254.5 ps, the hold cells from 5,828
to 825 and the standard-cell area by 5.9%. Workload power fell by 1.48 mW,
1.26 mW of it in the hold cells, and stayed 0.61 mW above the target. The
macro lead came out at 44.1 ps at SS and 22.5 ps at FF, which the new window
allows. The whole sign-off's slack check read setup +52.1 ps and hold
+6.6 ps (capture at FF), against the routed ECO's 8.2 ps, so the ECO now aims
3 ps past the block margin.

Run 16 placed the west pins from release 1.2's list and failed the ECO's
hold report: ``u_control.u_regport.access_wdata[29]/D`` held 2.2 ps in
shift at FF. Shift times every input on ``test_clk`` from zero delay, and
the shift round padded only the scan inputs, so it now pads the paths from
every input port as well. The pin placer also rounded the M6 pins to 0.070
um where release 1.2's were 0.069 um, so the floorplan now draws the west
pins from the list itself, fixed, which a first try left movable: the
placer then moved them and the wire length rose by 4%.

Run 17 added clock gates to the RTL on the fields of the queue entries and
the load data stages, after the power split showed 2,621 of 5,554 registers
holding their value through the workload. They saved 1.09 mW, and 1.41 mW
with an LVT tree. The locked bench caught 25 of the 30 mutants drawn from
that RTL, under the 26 needed, since the term that zeroed an empty entry's
fields changes nothing at the ports. Without that term it caught 26, but
three placements of that netlist left 8 to 9% of the die over the global
router's capacity (3,650 tracks over 115%, against 1,434 for the ungated
netlist), and detailed routing ended with 1,471 violations. A lower
placement density (0.55) put the spare cells at 2.01%, over their 2% bound,
and 0.58 still crowded the same channel. The gates were taken out again.

Run 18 tried an LVT register tree and threshold recovery on the global
routes (LVT and SLVT cells back to RVT where 40 ps of setup remained,
4,800 to 7,000 cells). The LVT trees came out with 36 to 59 ps of routed
skew in scan groups 0 and 3, and the recovery raised the workload power
(101.31 to 101.6 mW with the SLVT tree). Both were taken out. A first
version of the recovery also took clock buffers to RVT, since the router
does not mark clock nets; clock cells are now found by the clocks that
reach their outputs.

Run 19 (final) differs from run 15 in three ways. The tree builder's
sink clusters are bounded to 15 um: left to itself it had put registers up
to 80 um apart under one leaf, and such leaves came out up to 30 ps late
once routed, which broke the 30 ps group skew in shift on two trial layouts
(at 20 um a branch of the queue's tree still came out 33 ps apart). The
root multiplexers keep their consensus term: the layouts of runs 15 to 18
had rebuilt them from their two select terms, and the whole sign-off run
of one such layout failed the testbench's resets run on the final netlist,
which changes ``test_mode`` with the clocks stopped::

    FAIL  gatesim      23 of 24 items passed
            fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL
            cycle 468 lane 0: result tag 47 data ea5345db14572585 without a completion or a load

The term now stays, and the constraints disable its arcs, which keeps the
gain on the false skew. With the RVT root that synthesis chose, the routed
macro lead then reached 74.6 ps at SS and the insertion 345.4 ps, so the
roots are SLVT like the tree below them.

Release 1.2 and release 1.3
---------------------------

==============================================  =============  =============
Figure                                          1.2 (run 14)   1.3 (run 19)
==============================================  =============  =============
Workload power                                  102.79 mW      102.03 mW
Clock network                                   3.49 mW        3.77 mW
Registers                                       7.56 mW        7.55 mW
Logic with hold cells                           9.51 mW        8.54 mW
Hold cells (tree, global routes, ECO)           5,828          1,118
Register insertion, SS / FF                     498.5 / 285.0  320.8 / 194.6
Macro lead, SS / FF (mean)                      42.8 / 44.4    52.8 / 26.7
Standard-cell area                              7,982.8 um2    7,546.2 um2
Setup, worst of every mode (SS)                 +40.7 ps       +55.8 ps
Hold, worst of every mode and corner            +17.4 ps       +9.9 ps
Static drop VDD / VSS                           1.99 / 1.67%   2.00 / 1.69%
Shift drop VDD, flops switching                 0.211%, 13.8%  0.158%, 13.8%
SLVT share of the final netlist                 3.73%          9.60%
==============================================  =============  =============

The clock network of run 19 takes more than release 1.2's: the 15 um
clusters need more leaf buffers (453 clock cells against 318), which
outweighs the nine root delays that went. The hold cells saved 1.26 mW
(the logic column), so the workload power fell only 0.76 mW.

What failed or stays unchecked
------------------------------

* The workload power target of 100.7 mW is missed: 102.03 mW.
  The registers' clock pins take 6.1 mW whatever their data do, and the
  only change found that takes a share of that, the RTL clock gates, made
  the layout unroutable.
* The repair rounds on global routes are unstable on a crowded layout; a
  round that loses more than 30 ps of setup is now taken back.
* Capture power, and the test-mode entry pulse of the rebuilt root
  multiplexers, are not simulated.

Macro clock gates and the chain head (run 20)
---------------------------------------------

The power split of run 19 showed each macro's clock pins taking 4.84 of its
5.04 mW of Liberty power at the workload (the Liberty gives 1.345 pJ for
each edge of ``rclk`` and of ``wclk``, at every edge), while the workload's
activity enables each macro's read and write ports for about half the run.
Each macro got a clock gate of its own in the RTL (commit 695e8b3), enabled
by its read or write enable. On the same RTL the bench passed 17 of 17,
coverage 3 of 3 and the mutants 27 of 30 and 20 of 20.

The sign-off's netlist simulation had failed the resets run on run 19's
final netlist. A chain is now headed by the core reset synchronizer's
output stage (commit 72384f3), so that the capture edges after a shift of
zeros reset the core.

Layouts on the way, all from the same placement (the flow is deterministic):

======  ==============================================  =====================================================
Layout  Macro branch                                    Outcome
======  ==============================================  =====================================================
a       gates of ICGx8DC in place of the pin buffers,    lead 9 to 25 ps at SS, -3 to 14 ps at FF (both out of
        two side buffers, no register delay              the window); setup +20.6 ps routed; netlist runs 24
                                                         of 24, the resets run among them; 73.63 mW at the
                                                         workload (power check alone)
b       one RVT BUFx3 delay on the core root, up to one  the lead step counted per round, so 3 register and 3
        a round                                          macro delays went in; insertion 384 ps (over 350);
                                                         stopped
c       one SLVT BUFx2 on the core root in all, four     a repair round on the global routes went from -52 to
        side buffers                                     -99 ps and was taken back; stopped at the -50 ps limit
d       as c, a round may lose 60 ps                     rounds -52, -99, -16, -20 ps; routed +13 ps; lead 53.7
                                                         to 74.1 ps at SS, the south-east quarter the earliest
e       sides trimmed with RVT HB1xp67                   one delay took 50 ps off a side at SS; stopped
f       sides trimmed with SLVT BUFx3, measured one at   lead 34.8 to 56.5 ps at SS (one side over-trimmed,
        a time, aim 47 ps at SS and 25 ps at FF           0.2 ps short), 16.7 to 29.2 ps at FF
20      as f, no trim below the aim at SS                every clock target met at both corners; routed setup
                                                         +31.5 ps; target check 87 passed
======  ==============================================  =====================================================

Run 20 against run 19, from the whole sign-off run and the same scripts:

==============================================  =============  =============
Figure                                          Run 19         Run 20
==============================================  =============  =============
Workload power                                  102.03 mW      73.53 mW
Macros (Liberty and 1.8 mW each)                82.23 mW       54.34 mW
Standard cells                                  19.80 mW       19.19 mW
Hold cells (tree, global routes, ECO)           1,118          1,114
Register insertion, SS / FF                     320.8 / 194.6  310.8 / 187.5
Macro lead, SS / FF                             47.6 to 58.2,  43.3 to 64.5,
                                                21.2 to 32.3   23.9 to 35.9
Standard-cell area                              7,546.2 um2    7,566.95 um2
Setup, worst of every mode (SS)                 +55.8 ps       +40.9 ps
Hold, worst of every mode and corner            +9.9 ps        +9.5 ps
Static drop VDD / VSS                           2.00 / 1.69%   1.36 / 1.13%
Shift drop VDD, flops switching                 0.158%, 13.8%  0.145%, 13.8%
SLVT share of the final netlist                 9.60%          4.49%
==============================================  =============  =============

Run 20 keeps the register delay that release 1.3 first took out: one SLVT
buffer between the core root and the register tree, instead of nine. The
macro clock lead is made on placement wires with a routed rise taken from
the layouts above, and its highest pin at SS came out 0.5 ps under the
window's top.
