===============
Design review
===============

Each finding below was shown with a failing case worked through the plan,
and each is fixed in the specification. Findings R1 to R12 were found before
design work, S1 to S4 in a later reading of the plan and the requirements,
and D1 to D4 during implementation. The last column names the testbench run
(``test=NAME``) or the layout run that covers each one.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - High
     - A same-bank pair loses its first read in the cycle of its delayed
       broadcast. A consumer is woken, is not replayed, and computes with the
       stale bank word. In a second case the pair's entry left before its
       second read lost, so the instruction vanished and the core hung.
     - A kill overrides a wakeup of the same tag in the same cycle, in the
       queue, the delayed bits, the ready table and the IN lookup. A pair
       keeps its entry until its second read is won.
     - ``test=conflict``
   * - R2
     - High
     - A pair picked on lane L in cycle c and a load for bank L captured at
       the end of c both claim lane L's result slot of c+1, and one result
       is lost.
     - The pair is replayed at its first read and its ``dst`` is killed, and
       the kill overrides its broadcast in that cycle.
     - ``test=loads``
   * - R3
     - High
     - A load for bank 2 woke a consumer in cluster 0 at once, and the
       consumer ran before the data reached cluster 0. A consumer at IN that
       matched a producer of the other cluster did the same.
     - A load tag counts as a tag of lane ``tag[7:6]``. Every cross-cluster
       match, in the queue and at IN, sets the delayed bit.
     - ``test=bypass``, ``test=loads``
   * - R4
     - Medium
     - After reset a grant of four a cycle met four returned credits, and
       eight do not fit in ``disp_credit[2:0]``.
     - The slice counts credits outstanding and grants up to 7 a cycle
       within ``ENTRY_LIMIT``.
     - ``test=credits``
   * - R5
     - Medium
     - With a six-cycle credit round trip, 24 entries cannot sustain four
       issues a cycle once rename adds a stage.
     - Depth at least 28.
     - ``test=workload`` at the chosen depth
   * - R6
     - High
     - The register-port registers ran on the test clock on every edge in
       shift while sitting on a group 0 chain, so the chain came out one
       stage short.
     - The register-port root has its own gate, enabled with group 0.
     - Scan shift simulation
   * - R7
     - High
     - The shift phase counter had no defined start. It stayed X in a
       four-state simulation, and a reset during shift cleared it on random
       edges, so a group got two edges or none.
     - The counter is cleared while ``scan_en`` is 0 and counts only in
       shift.
     - Four-state reset simulation, scan shift simulation
   * - R8
     - High
     - Rename kept its credits while idle, so a lower limit never took
       effect, a BIST start could meet a dispatch, and a rename released
       late dropped grants.
     - Credits outstanding are counted, the settings survive a core reset,
       a BIST start needs an idle slice or is refused, and the first grant
       comes a fixed number of cycles after reset.
     - ``test=credits``, ``test=bist``, ``test=resets``
   * - R9
     - High
     - Gate by gate at SS the wakeup and select loop was about 1,500 ps in
       RVT and 1,190 ps in LVT against 1,078 ps. Forty entries add about
       90 ps and a queue split across scan groups about 28 ps.
     - Budget of 970 ps with SLVT on the loop, picker tree carrying the
       winning tag, comparators on next positions, one scan group for the
       queue, depth at most 32.
     - Placed timing at SS, then the sign-off slack and SLVT share
   * - R10
     - High
     - Counted from the first stage, a same-bank pair took eight cycles.
       Random independent work issued only about 3.2 a cycle.
     - Latency is the difference of cycle numbers (6, or 7 for a pair,
       limit 7). A pair counts as a bank conflict for the throughput
       target.
     - Latency check on every micro-op in ``test=random`` and
       ``test=workload``
   * - R11
     - High
     - At about 3 W/mm2 on a 50 um bump grid with stock straps the static
       drop came to about 7% against 3% at 1.25 times power, and wide M7
       bands without via stacks added up to 2.3%.
     - Full-width M8 and M9 straps, bump landing pads on M9, M7 bands of at
       most 20 um with via stacks between them, macro columns under bump
       columns.
     - Static IR on the floorplan, then the sign-off IR check
   * - R12
     - Medium
     - An ASAP7 clock gate with its enable or test enable held at 1 passes
       no edge in the flow's timer, so most registers were unclocked and
       the first CI run failed.
     - The flow's constraints leave ``test_mode`` and ``scan_en`` free, and
       only the sign-off modes hold them.
     - CI flow check for unclocked registers and ``signoff --early``
   * - S1
     - High
     - A register freed and reallocated to a load still had its ready bit
       set. A dependent dispatched before the load returned was picked at
       once and read the old value.
     - Micro-op bit 27 marks a load's destination. The marker clears the
       ready bit at IN and takes no entry, and only the load return sets
       the bit again.
     - ``test=loads``
   * - S2
     - High
     - Under a constant background a stuck row-address bit gives a
       whole-word (all-ones) error, which rotation leaves unchanged. Two
       macros with that fault cancelled in the signature, and so did the
       two halves of a 32-bit fold.
     - 64-bit MISR. The twelve words of a read are folded as if one per
       step, with the register advanced between them.
     - ``test=bist_fault``
   * - S3
     - High
     - A run of same-bank pairs on one lane took priority with their second
       reads and replayed the oldest entry on the other lane again and
       again, against the age rule.
     - Second reads are arbitrated by age like every read. A pair that loses
       its second read is replayed and its tag killed.
     - ``test=conflict``
   * - S4
     - High
     - During BIST a write of ``ENTRY_LIMIT`` or a register-port reset
       restored credits. Rename dispatched, the payload write was lost to
       the BIST multiplexer, and the lane completed a BIST pattern as an
       instruction.
     - No credit is sent from the accepted start until the macros are back
       in functional use, whatever the limit or a register-port reset does.
     - ``test=bist``, ``test=resets``
   * - D1
     - High
     - At the first synthesis group 2 held 38% of the scan flops, with the
       dispatch, RF and load logic, the counters, settings, BIST and the
       core side of the register port. Every flop of the group can toggle
       on its shift edge, against the limit of 30%.
     - The control block moved to group 0 and the load data registers to
       group 3, which gives about 1,480, 1,540, 1,300 and 1,320 flops, each
       at most about 27%.
     - Scan shift simulation, which reports the share of each group, and
       the shift static IR run
   * - D2
     - Medium
     - With ``reg_rst_n`` low for four ``reg_clk`` cycles, the synchronized
       reset can take three cycles to assert and the request register clears
       one cycle later. The copy of the reset in ``clk`` is then released
       before the cleared request has crossed, so the core side sees a
       performed request again and performs it a second time.
     - The minimum register-port reset is five ``reg_clk`` cycles (50 ns),
       and 50 ns for both resets together.
     - ``test=resets`` at the minimum length, in each phase of the handshake
   * - D3
     - Medium
     - The plan put each clock root behind a clock multiplexer cell, which
       the PDK does not have. A multiplexer built from logic keeps a
       consensus term through which the unselected clock reaches the root.
     - The wrapper holds plain logic with ``test_mode`` static. Each mode's
       constraints hold the unselected clock at 0, and the integration notes
       require the top level to hold it low.
     - Timing in every mode, CI flow check for unclocked registers
   * - D4
     - Medium
     - A load marker for 0x45 is on the dispatch port in cycle n and the
       load return for 0x45 on a load port in the same cycle. In n+1 the
       return sets the ready bit and the marker clears it, the clear wins,
       and a dependent dispatched after n waits forever.
     - The interface specification requires the return to come after the
       cycle in which its marker is on the dispatch port. The slice does not
       check it.
     - ``test=loads`` keeps the rule (returns at least one cycle after the
       marker). No run breaks it on purpose.

Floorplan and power-grid change
===============================

These findings concern the change that moves the M7 bands beside the macro
columns, feeds the macros from dense M5 and M7 straps, widens M8 and M9 to
2.0 um and takes the bump grid to three rows. They were worked from the
change and the figures of run 7, before any flow run of it. The last two
columns give what was then done and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - High
     - The three-row bump map holds for one offset of the chip's 50 um bump
       grid only. The block is 111.24 um tall and 176.256 um wide, so it
       gets three rows only when a row lies within 11.24 um of its south
       edge, and four columns only within 26.26 um of its west edge. Each of
       the 96 instances sees its own offset unless the core tile pitch is a
       multiple of 50 um. The top and bottom rows lie 5.62 um inside the die
       and their pads overhang it by 2.38 um, so they feed the neighbours
       too. The die covers 7.84 bump sites of the grid, against 12 counted.
       A sheet estimate of the 2.0 um M8 and M9 straps, scaled to the
       17.7 mV top-grid leg of run 7, gives about 11 mV at the chosen
       offset, 14.3 mV at the bump sites of run 7 and 28 mV at the worst
       offset found (two rows, three columns), against 16.8 mV (2.4% of
       0.7 V) for all legs together.
     - Not fixed in the grid: M8 and M9 are already at the rule deck's
       widest strap. The integration notes now require every instance to be
       placed with the bump grid on the block's sites (a tile pitch that is
       a multiple of 50 um), or the static IR check to be rerun with the
       chip's bump sites.
     - Open as a requirement on the chip. Run record "Static IR drop".
   * - F2
     - High
     - The bands now lie over 37.8 um of standard-cell rows (6.3 um beside
       each side of a column) against 5.3 um in run 7. The macro grid takes
       76% of M7 over the columns, and its 0.176 um gaps hold a signal wire
       in at most one gap of four. The M7 width open to the block's signals
       falls from 117.5 um to 84.1 um of the die, and M5 over the macros
       keeps about half its tracks against three quarters before. Cluster 0
       loses M7 over 12.6 um of the 23.4 um of rows between its columns,
       and the middle third over 12.6 um of 70 um, where the crossing buses
       and the wakeup loop run. The first layout, with six 10 um bands and a
       macro grid on M5 to M7, overflowed to 145% beside the inner columns
       and missed the wakeup loop by 156 ps. No global route of the new
       floorplan is shown.
     - None needed. Layout D of the run record "Static IR drop" (the frozen
       netlist) routed globally with no edge short of tracks and +7.9 ps
       after repair, and in detail with no violation and +42.1 ps
       extracted.
     - Layout D, and the final layout's whole sign-off run.
   * - F3
     - Medium
     - The integration notes still describe one band over each macro
       column, laid from ``M7_OUTER_BAND_MARGIN``, which the change removes,
       and the eight bump sites of run 7. A top-level designer who plans
       the load-store buses from them expects two bands of 19.0 um and two
       of 10.2 and 10.5 um, while the block now leaves six bands of 9.79 um.
     - Fixed. The integration notes' sections "M7 bands" and "Power and
       bumps" describe the six bands, the grid and the bump sites, and
       their tables come from the final layout.
     - Integration notes.
   * - F4
     - Low
     - Six bands have twelve edges. With M7 tracks at 0.064 um and the
       0.032 um spacing that a top-level wire needs to the abstract's
       obstruction at each edge, a 9.792 um band holds 151 wires. The six
       hold 906 of the 2,754 M7 tracks of the die (32.9%), short of the
       third (918).
     - Fixed. Each band is laid as its sixth of the third of the tracks
       plus one track at each edge, 155 tracks (9.92 um).
     - The final layout's floorplan check.
   * - F5
     - Low
     - Three figures given for the change do not add up. The split of run 7
       (9.3 + 17.7 + 17.7 mV = 44.7 mV) is 6.39% of 0.7 V, while the check
       read 6.17% (43.2 mV), so the split counts about 1.5 mV that the
       check does not. A band that starts 0.5 um from the macro covers
       3.5 um of the 4 um halo and 6.3 um of rows, not 5.3 um. The bump
       columns lie at x = 13.128, 63.128, 113.128 and 163.128 um (core
       centre 88.128 um plus the 25 um offset), not at 13.86 to 163.86 um.
     - Fixed in the plan and the run record. The split solves the grid
       network itself and came within 3.1 mV of the check's terminal drops,
       which the run record states.
     - Run record "Static IR drop".

Closure findings
================

These findings came from reading the landed layout, constraints and run
records after run 7, before the closure work; nothing was run for them. The
last two columns give what was done and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - Id
     - Severity
     - Finding
     - Outcome
     - Covered by
   * - C1
     - High
     - The M7 bands covered all four macro columns, the bumps formed a
       checkerboard on two rows that left each outer register-file bank far
       from one net's bumps, and M8 and M9 held about 27% of each layer per
       net. The floorplan IR stage read about half of the sign-off figure,
       so it could not steer the choices. Run 7 read 6.17% (VDD) and 4.80%
       (VSS) against 2.4%.
     - Fixed. The IR stage now solves the grid as the sign-off check does
       (6.16% against 6.17% on run 7). The bands moved beside the macro
       columns, the macros are fed from dense M5 and M7 straps, M8 and M9
       are 2.0 um at a 6 um pitch, and the bumps lie on three rows (cases
       F1 to F5 above). The final layout reads 1.99% (VDD) and 1.67% (VSS)
       in the sign-off IR check.
     - Run records "Static IR drop" and "Closure run" (run 9).
   * - C2
     - High
     - Seven scan outputs were unknown in ``func`` after reset, because
       their chains ended on datapath flops without a reset.
     - Fixed. After detailed placement the flow moves a flop with a reset
       to the tail of each chain, so only the last link changes. The
       four-state reset check passes unchanged: 0 failures of 3,880 checks
       on run 9.
     - ``make check-own`` on run 9, run record "Closure run".
   * - C3
     - Medium
     - Test-mode hold repair reached functional endpoints, and its cost to
       functional setup was not measured.
     - Fixed. The ECO repairs in three rounds: functional, capture (ends
       that miss only, no cell moved), and shift on the scan-in pins alone.
       Its hold report gives every end behind a test-mode cell with its
       functional setup slack. On run 9 the test-mode rounds change the
       functional WNS by 0.0 ps (+17.6 ps), the shift round adds no cell,
       and the 50 ends that the capture round pads keep more than 4.5 ns of
       functional slack.
     - Run record "Shift hold on the scan-in pins" (run 9).
   * - C4
     - Medium
     - ``make signoff`` had not run in one piece from a clean checkout, so
       no figure in the README came from one.
     - Run. ``make signoff`` ran in one piece from a clean checkout with
       ``build/`` linked to an empty cache folder, at commit 708536f, and
       ended in SIGNOFF PASS with all seven own checks passing. It ran
       again at the release commit 293e25c with the same verdicts, and the
       release run of the sign-off command on that build passed.
     - Run record "Release 1.0".
   * - C5
     - Low
     - No run record gave the clock tree's insertion delays and skews.
     - Fixed. The flow's clock report gives the insertion and skew of each
       clock and scan group at both corners, the macro clock lead against
       its target and the arrival at the port registers. The macro clock
       lead is within its target at the fast corner (59.6 ps) and not at
       the slow one (110.0 ps); the sign-off timing is met with it.
     - Run record "Clock tree of the final layout" (run 9).

Release 1.1 findings
====================

H1 to H5 came from reading release 1.0 (commit 293e25c) and one clean build
of the main line after it (commit efdaaf3). H6 and after came from a review
of the release 1.1 change (the clock structure, the macro clock branch and
the spare cells) made from the requirements, the plan and the change alone,
with the clock reports before and after and the spare-cell stage's report.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - High
     - Shift hold at FF had 2.3 ps of slack on ``reg_wdata[4]`` into the
       register port, less than the 4 to 6 ps by which chip-level timing
       reads hold inside a block worse. The 87 register-port registers lagged
       group 0 by 118 ps (SS) and 68 ps (FF) in shift, because the tree
       builder delayed the port multiplexer's ``test_clk`` inputs by four
       stages and the port's balancing delay came on top; ``test_clk`` skew
       was 133.8 ps.
     - Fixed in the clock tree stage, with no RTL change: the port root
       stands beside the core root, both multiplexers take ``test_clk``
       from one buffer, and the port is balanced by delays after its
       multiplexer and ahead of it in one mode alone. The plan states a
       block hold margin of 6 ps beyond the uncertainty, and the ECO aims
       8 ps. On run 12 the port flops are 1.3 ps (SS) and 6.0 ps (FF) from
       group 0's mean in shift, the largest group skew is 14.5 ps, and the
       sign-off's worst hold is +17.5 ps (shift and capture, FF).
     - Run records "Release 1.1 clocks" and "Release 1.1" (run 12).
   * - H2
     - Medium
     - The macro clock lead was 110.0 ps at SS against the plan's
       50 +- 15 ps, met only at FF (59.6 ps), because a lead of LVT cell
       delay grows about 1.85 times from FF to SS.
     - Fixed: the macro branch is RVT and the registers' delays SLVT, whose
       delays scale differently, and the stage picks their numbers so that
       both corners land in the window after routing. Run 12: 42.8 ps (SS)
       and 44.4 ps (FF), every pin within 35 to 65 ps.
     - Run record "Release 1.1 clocks" (run 12).
   * - H3
     - Medium
     - The layout had no spare cells, so no functional fix could be made in
       metal alone after the base layers are frozen.
     - Fixed: 76 islands of 14 cells (1,064 cells, under 2% of the cells)
       placed by query after global placement, every register within
       20 um of one, denser over the control block, the register port and
       the queue; counted apart by one listed entry in every own check;
       a metal-only ECO procedure in the integration notes and the tools.
     - Plan, section "Spare cells"; run record "Release 1.1" (run 12).
   * - H4
     - Low
     - The README and the release notes named release 1.0 by a tag, which
       does not land with the main line, so a reader could not find it.
     - Fixed: each release is named by its commit (1.0 is 293e25c).
     - README and release notes.
   * - H5
     - Medium
     - ``make signoff`` stopped in the IR reports with no matplotlib after a
       passing sign-off, since nothing installed it and the README named it
       only for a hand-run script.
     - Fixed: ``make python-deps`` checks every Python package that the
       scripts import, installs what is missing, and fails naming each that
       cannot be installed; it runs first in ``make signoff``.
       ``make python-deps-fault`` shows it failing on such a package.
     - Run record "Release 1.1".
   * - H6
     - High
     - No layout carried the clock change, the spares and the 8 ps ECO aim
       together, and none had hold figures, so the shift hold fix was
       unproven; the change also moves the register-port flops level with
       group 0 in shift, which takes 55 to 70 ps of hold from the chain
       links between them.
     - Run: run 12 carries all of it. The sign-off's worst hold is +17.5 ps
       (shift and capture at FF), +24.8 ps in func, and the ECO's shift
       round needed no cell.
     - Run record "Release 1.1" (run 12).
   * - H7
     - Medium
     - The 6 ps block margin was only an aim of the ECO; on run 9 the ECO
       had ended 2.2 ps short of its own aim and the flow went on.
     - Fixed: the ECO hold report fails when any mode at SS or FF is under
       the margin. ``make eco-report-fault`` shows it failing on a 30 ps
       margin.
     - ``make layout`` on run 12 (12.6 ps against 6 ps, met).
   * - H8
     - Medium
     - The clock stages only warn on a miss; the port balance has no
       allowance for routing and one delay cell, which cannot change the
       gap between corners, so a layout with a larger routing shift could
       break the 20 ps targets unseen.
     - Fixed in part: the clock report now judges each target of the plan
       at both corners and fails on a miss (``make clock-report-fault``).
       No allowance or second cell was added, since run 12's routed gaps
       are 6.8 ps at most against 20 ps; a miss now stops the flow.
     - Run record "Release 1.1 clocks" (run 12).
   * - H9
     - Medium
     - The metal-only ECO's steps 6 and 7 are done by hand, so a clean
       ``make signoff`` rebuilds the unpatched layout, and the target check
       never sees a patched one.
     - Open: the integration notes require the first ECO to commit its edit
       list and RTL change and to make the patched layout a stage of the
       flow with its own sign-off configuration.
     - Integration notes, section "Metal-only ECO on spare cells".
   * - H10
     - Medium
     - ``make spare-eco`` passed with no violation report, with antenna
       violations and with a touched net left unrouted.
     - Fixed: each of those now stops it. The inverter pair still routes
       clean on run 12. The new stops were not seen to fail on a bad input.
     - ``make spare-eco`` with ``tests/eco/spare_inverter_pair.edit`` on
       run 12.
   * - H11
     - Low
     - The plan offered to list a used spare flop as off the chains, but the
       checks set apart only spares with open outputs, so the scan check
       would fail on it.
     - Fixed in the plan and the integration notes: a used spare flop must
       be stitched.
     - Plan, section "Spare cells".
   * - H12
     - Medium
     - The spares had not been through the sign-off, which sees them as
       design cells: 76 unclocked flops, 912 open outputs and tie nets of
       about 25 loads each.
     - Run: the sign-off of run 12 passed with no entry for the spares,
       electrical and constrained checks included.
     - Run record "Release 1.1" (run 12).
   * - H13
     - Low
     - The spare reach was measured on the placed layout only, while later
       legalizations move the unfixed spares (1.6 um of margin).
     - Fixed: ``make check-targets-final`` measures the routed layout too:
       18.42 um at most on run 12, with islands spread to 8.0 um.
     - ``make layout`` on run 12.
   * - H14
     - Low
     - The dense spare regions are found from the hierarchy's registers, not
       its cells, because the flat netlist names only registers.
     - Fixed in the plan's text; the query is kept.
     - Plan, section "Spare cells".
   * - H15
     - Low
     - The plan's scan section still put every register but the phase
       counter on a chain; the macro-path slacks were not marked as
       estimates; the integration notes kept run 9's clock arrivals; some
       spare figures came from a trial layout.
     - Fixed: each text now gives run 12 and marks the estimates.
     - Plan, integration notes, run record "Release 1.1 clocks".

Release 1.2 findings
====================

E1 to E4 came from reading release 1.1 (commit afca54a): the README, the
release notes, the design review, the run records of the 1.1 clocks and of
release 1.1, the integration notes' ECO procedure, the tools guide's ECO
section, the control RTL and the layout picture. No flow or sign-off was run
for that reading. E5 and after came from a review of the release 1.2 ECO
made from the interface specification and the plan with its section on the
ECO alone.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - High
     - The ECO procedure ended by hand: the patched files were copied over
       the release build, and views, own checks and sign-off followed by
       hand. A clean ``make signoff`` rebuilt only the unpatched layout, and
       no patched layout had been through views, own checks or sign-off.
     - ``make eco`` is a stage: it applies the patch to a copy of the
       sources, synthesizes the copy, moves the spare pins by the committed
       edit list on ``build/flow/6_final.odb``, proves the result equal to
       the patched RTL, traces the chain file, and builds the views, the
       clock report, the target check, the own checks and the IR reports of
       the patched layout. ``make signoff`` runs it and signs off both
       layouts, each with its own configuration.
     - ``make signoff`` from a clean checkout of the release commit; run
       record "Release 1.2".
   * - E2
     - Medium
     - The stops of ``make spare-eco`` for a missing violation report and a
       touched net left unrouted had never been seen to fail on a bad input.
     - ``make eco-faults`` runs the stage on a routed result that a hook
       damages (report deleted, a touched net's wires destroyed, a used
       spare moved one site) and on an edit list that feeds read data bit 17
       the wrong decode. Each stop must fail with its own message, the last
       in the equivalence step.
     - ``make eco-faults``.
   * - E3
     - Low
     - ``make spare-eco`` stopped on an antenna violation, but the kit has
       no antenna rules, so the stop could not fail.
     - The stop is gone. The script and the tools guide say that the kit
       gives it nothing to judge, as the sign-off's antenna check does.
     - Tools guide, section "Metal-only ECO on spare cells".
   * - E4
     - Medium
     - The register clock insertion is 498.5 ps at SS, 45% of the period,
       with nine SLVT delays behind the core multiplexer, and the tree stage
       adds 3,764 hold buffers, about 6% of the cells. Reconvergence
       pessimism removal takes the common part out of timing, but the clock
       network's power and the OCV on the divergent part were never given.
     - Open, for a later power and area release: the base layers are frozen
       in release 1.2. The sign-off's power check of the patched layout
       (run 14) puts the clock tree's buffers, the macro branch, the
       register-side delays and the clock gates at 3.49 mW of the cells'
       81.19 mW at the workload, 4.3% (3.4% of the 102.8 mW that adds the
       limits' macro power). The flops' clock pins lie inside the flops'
       7.56 mW and are not split out, and the OCV on the divergent part is
       not measured.
     - Run record "Release 1.2".
   * - E5
     - Medium
     - The spare flop's clock leaf ``clknet_leaf_8__006322_`` was not shown
       to be a ``clk`` branch. On ``reg_clk`` the one-cycle access would set
       the bit about once in nine unmapped accesses.
     - Checked: the leaf clocks ``read_hold``, which the RTL clocks on
       ``clk``, and lies on group 0's branch. The clock report of the
       patched layout counts the spare flop among ``clk``'s register pins
       and group 0's scan flops, and the sign-off times it on ``clk``.
     - ``make eco-views`` (clock report); sign-off of the patched layout.
   * - E6
     - Medium
     - If ``read_hold`` were a ``reg_clk`` register, bit 3 would reach it
       unsynchronized and a read followed by a core reset could return a
       wrong or metastable bit.
     - Checked: ``read_hold`` loads on ``clk`` in the access cycle, as for
       bits 0 to 2, and the crossing check finds the same qualified
       structure as before.
     - Sign-off crossings check; patched bench ``test=regport`` and
       ``test=resets``.
   * - E7
     - Medium
     - The new chain link from the spare flop to ``read_hold[5]`` is a
       same-leaf link, of the kind that needed a hold cell in release 1.1,
       and the spare's clock pin also shortens the old link into it.
     - The link takes the spare buffer of island 60. The sign-off's worst
       hold in shift is +34.6 ps into the spare's scan input and +40.1 ps
       into ``read_hold[5]``'s at FF (+91.0 and +98.9 ps at SS), against the
       6 ps block margin, and chain 3 shifts its 372 flops with the routed
       delays at SS and FF with no timing check violation.
     - Sign-off slack; ``make eco-checks`` (check-scan, check-scan-timed).
   * - E8
     - Medium
     - If the write net of the clear were the held ``reg_write`` level and
       not the access strobe, the clear would act without the
       synchronized request, or from a parked bus.
     - Checked: ``_013878_`` evaluates to the access strobe AND the held
       write bit, over every value of the request, done, reset and address
       registers (``scripts/eco_functions.py``), and the equivalence step
       proves the new register's next state.
     - ``make eco-equiv``; sign-off crossings and equiv checks.
   * - E9
     - Medium
     - If the access net did not carry the core reset, an unmapped access
       just before a reset would leave bit 3 set after ``R``.
     - Checked: ``_006850_`` is the request level AND not done AND both
       resets released, so the set term is 0 in reset.
     - ``make eco-equiv``; patched bench, core reset in mid-traffic.
   * - E10
     - Low
     - Twenty existing nets are extended to islands 59 and 60. Those whose
       drivers lie far away (``net7332`` 29.6 um, ``_020114_`` 28.7 um,
       ``_012696_`` 27.4 um, ``net3038`` 24.5 um, and the page decodes
       ``net4920`` and ``_008771_``, which already ran from their drivers
       at the south edge to the decode beside the islands) could break slew,
       capacitance or setup.
     - The reach limit is kept for the cells that the spares drive (7.3 um
       at most). The extended inputs are judged by the sign-off's electrical
       and slack checks, which pass on the patched layout.
     - Sign-off electrical and slack.
   * - E11
     - Low
     - Signals could route on M1, and the old inverters' M1 segments would
       then have to change.
     - Checked: neither the start nor the patched DEF has an M1 wire; M1
       carries only the landings of V1 vias, which the frozen check counts
       as M1 changes. The configuration therefore holds M8, M9, V7 and V8
       unchanged and relies on ``base_layers`` for the cells.
     - Sign-off frozen check; run record "Release 1.2".
   * - E12
     - Medium
     - The unmapped decode is correct only if ``_012702_`` (0x30),
       ``_012688_`` (page 0x40), ``_012717_`` and ``_012696_`` are full
       decodes. Addresses such as 0x0031, 0x1030, 0x8044, 0x0001 and 0x000D
       would show it.
     - Checked: each net was evaluated over all 65,536 addresses. 0x30,
       ``CONFIG`` and ``ERROR_CAUSE`` are full decodes, and page 0x40 enters
       the AOI22 only ANDed with alignment (``_008771_``) and passes the
       bits 15:8 test inside ``_012688_``. The equivalence step proves the
       whole decode.
     - ``make eco-equiv``; patched bench, unmapped address classes.
   * - E13
     - Low
     - If ``net3038`` were write data bit 3 and not its complement, a write
       of 1 would clear bit 3 and a write of 8 would not.
     - Checked: ``net3038`` evaluates to the complement of
       ``access_wdata[3]``.
     - ``make eco-equiv``; patched bench, clear of bit 3.
   * - E14
     - Low
     - The plan recorded only the check that fails before the edit, not a
       proof after it.
     - ``make eco-equiv`` proves the patched netlist equal to the patched
       RTL, and the sign-off's equiv and rtl checks pass on it.
     - ``make eco-equiv``; sign-off.
   * - E15
     - Low
     - The interface specification gave ``CONFIG`` as ``0x00120420``, which
       assumes a depth of 32, but ``DEPTH`` is 30.
     - Fixed: ``0x0012041E``.
     - Interface specification, section "Release number"; patched bench.
   * - E16
     - Low
     - The test-mode hold report and the clock targets need a rerun on the
       patched layout.
     - ``make eco-views`` runs the clock report with its targets and the
       target check on the patched layout. The ECO hold report belongs to
       the flow's routed ECO stage and was not rerun; the sign-off judges
       hold in every mode instead.
     - ``make eco-views``; sign-off slack.

Release 1.3 findings
====================

P1 to P3 came from taking release 1.2's function into the main line (commit
1d4f191), after which the main line builds one layout, release 1.3, and no
longer patches release 1.1's. P4 and after came from a review of the plan of
the change (release notes, section "Release 1.3", "Plan of the change")
before the layout, made from the requirements and the plan alone. P11 to P13
came from the sign-off of release 1.3's first final layout and the layouts
after it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - Low
     - The record of release 1.2 said who had written the patched bench
       rather than what it was written from, and the notes above on the
       release 1.1 and 1.2 reviews did the same.
     - Fixed. The record says that the bench was written from the interface
       specification alone, without the RTL change at hand, and the notes
       give what each review was made from.
     - Run record "Release 1.2", section "Testbench of the patch".
   * - P2
     - Medium
     - Carried from E4. The register clock insertion is 498.5 ps at SS,
       with nine SLVT delays behind the core multiplexer and twelve LVT
       delays on the register-port root, and the tree stage adds 3,764
       hold buffers. The clock network takes 3.49 mW of the 102.79 mW
       workload power.
     - Open, for release 1.3, whose base layers are laid out again: the
       release notes, section "Release 1.3", "Plan of the change".
     - Run record "Release 1.3 power and area".
   * - P3
     - Low
     - With release 1.2's function in the RTL, ``make eco`` can no longer
       rebuild release 1.2 from the main line, and ``make signoff`` builds
       only the main line's layout.
     - The release notes name each earlier release by its commit and say
       how a checkout of that commit rebuilds it.
     - ``git checkout 95d0c97`` and ``make signoff`` with an empty
       ``build/``, as in the run record "Release 1.2". Not run again for
       this change.
   * - P4
     - High
     - The changes of the plan act on 1.85 mW of release 1.2's power (hold
       cells, macro branch, root cells), so even their removal in full
       leaves 100.94 mW against the target of 100.7 mW.
     - The plan gives each change its measured power, and power was sought
       beyond the clock and hold cells: the LVT register tree, threshold
       recovery on paths with slack, and clock gating of idle registers in
       the RTL, which was tried and not kept (see the release notes, section
       "Release 1.3", "Plan of the change").
     - Sign-off power check on each trial layout, run record "Release 1.3
       power and area".
   * - P5
     - Medium
     - SLVT cells take about 28% more internal energy per toggle than LVT
       (``BUFx8``, ``BUFx12f``, ``BUFx16f``, ``NAND2x1`` at TT), so the
       planned SLVT register tree costs 0.1 to 0.2 mW, and threshold
       recovery saves workload power, not only leakage.
     - The LVT register tree was tried against the SLVT one, and threshold
       recovery was added on the global routes.
     - Sign-off power check on both trees; run record "Release 1.3 power
       and area".
   * - P6
     - High
     - With a lead of 15 ps at FF, a macro input launched from a register
       15 ps ahead of the core mean misses hold by 12.2 ps (hold time 50 ps,
       5% derates below the root), and the plan allowed neither a hold cell
       on a macro input nor a faster macro branch.
     - The routed ECO pads any macro input under the block margin with
       delay cells, which these paths have the setup room for, and the clock
       report judges the hold into the macro inputs at FF against 6 ps.
     - Clock report, target "macro input hold"; sign-off hold at FF in func
       and capture.
   * - P7
     - Medium
     - The mean insertion of ``clk`` falls from 498.5 ps to under 350 ps at
       SS, so a top level balanced for release 1.2 sees the outputs launch
       earlier and loses hold at their receivers.
     - The release notes give the new insertion at SS and FF and the
       change of the clock-to-output arcs as a change of the interface,
       and the integration notes give the insertion of the released
       layouts.
     - Release notes, section "Release 1.3"; the models' port timing
       against flat timing (``make views``).
   * - P8
     - Low
     - At the cap of 1,880 hold cells, all ``HB4xp67``, the hold cells would
       save only 233 um2 against the 239.5 um2 that the area target needs.
     - The target check measures the area directly, so the cap on cells and
       the area target are judged apart; the final layout holds far fewer
       cells than the cap.
     - Target check, targets "hold-fix cells" and "standard-cell area".
   * - P9
     - Low
     - The two-term root multiplexer pulses the root once when
       ``test_mode`` changes while both clocks are low, which can clock
       every register and write a macro row.
     - Fixed as proposed: the consensus term stays, and the constraints
       disable its arcs instead, so the clock is timed through the select
       term alone. A layout with the two-term multiplexer failed the
       testbench's resets run on the final netlist, which changes
       ``test_mode`` with the clocks stopped.
     - Sign-off gatesim, run ``test=resets`` on the final netlist.
   * - P10
     - Low
     - Figures of the plan did not add up: the insertion stages, the
       standard-cell power (20.56 mW, not 20.71 mW), the clock cell rows,
       and the delay of ``HB1xp67`` and ``HB2xp67`` against a buffer.
     - Corrected from the power split and the census of run 14.
     - Release notes, section "Release 1.3", "Plan of the change".
   * - P11
     - High
     - Found by the sign-off's netlist simulation on release 1.3's first
       final layout (run 19): the testbench's resets run shifts 16 edges
       and captures 2 with the functional logic between the flops, then
       returns to func under a core reset and checks the outputs of the
       reset's first cycles. Each register then holds what its chain
       neighbours shifted in, and on run 19's chains lane completions and
       results with no micro-op in flight reached the outputs before the
       synchronized reset did (seeds 1 to 3 and all ones).
     - The core reset synchronizer's output stage heads a scan chain, at
       the place where a shift of zeros leaves it holding the core in
       reset (the stitch traces its polarity from ``rst_n``). The capture
       edges after any shift of zeros then reset every register with a
       reset, so no shifted state reaches a completion or a result. The
       design is unchanged.
     - Sign-off gatesim, run ``test=resets`` on the final netlist; the
       chain-end step checks that the stage still heads its chain.
   * - P12
     - Medium
     - Found on the layouts after P13's clock gates: a clock gate in front
       of each macro slowed the macro branch by about 35 ps at SS and 32 ps
       at FF, so the macro clock lead fell to 9 to 25 ps at SS and -3 to 14
       ps at FF, outside its window at both corners.
     - One SLVT delay between the core root and the register tree (the
       registers' insertion had 58 ps to spare), each macro's gate sized to
       drive its pins in place of the pin buffer, four side buffers trimmed
       one by one, and the register-port side delayed by the same SLVT cell
       as the core so that both slow alike from FF to SS.
     - Clock report, targets "macro clock lead", "register clock insertion"
       and "register-port registers in func", at both corners.
   * - P13
     - Low
     - The power split shows each macro's clock pins taking 4.84 of its
       5.04 mW of Liberty power at the workload, at every edge, while the
       workload enables a macro's read or write port in about half of its
       cycles.
     - Each macro is clocked by a gate of its own, enabled by its read or
       write enable, behind the macros' root gate that stops them in shift.
       A disabled edge changes nothing in the macro.
     - Sign-off power goal; bench, gatesim and mutants on the gated RTL;
       the four-state reset check, which watches the macros' root gate.

Release 1.4 findings
====================

G1 to G5 came from a reading of release 1.3 (commit ab925ca) before the
speed grade was planned. G6 and after came from a review of the plan of the
speed grade (release notes, section "Release 1.4", "Plan of the speed
grade") before the layout, made from the requirements, the plan and the
interface specification alone.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - High
     - The sign-off's power check, and the functional IR check with it,
       averaged the whole workload run: register set-up, ramp, drain and
       counter reads as well as the four-issue phase. With each macro
       clocked only when used, that counts the macros at about half their
       rate, so release 1.3's IR report was not the specification's case
       (every macro read and written each cycle), and most of its power
       saving came from outside that phase.
     - The power check takes the bench's steady window
       (``steady_start_ns`` to ``steady_end_ns``). Release 1.2 and 1.3
       were measured again in it: 110.02 and 108.64 mW, drop 2.055% and
       2.053% on VDD. Release 1.3's power target (100.7 mW) does not hold
       there; its IR limit does. The release notes say so.
     - Sign-off power and IR checks; ``make macro-activity`` (every
       macro's enables high and clock toggling in every cycle of the
       window), with its fault target
   * - G2
     - Low
     - ``make power-split`` put the macro branch's buffers with the core
       tree after the macros got their own gates, so its part "macro
       branch" read 0 cells.
     - The split traces each clock cell through the gates to registers
       and macros; the branch holds its eight buffers and twelve gates
       (20 cells, 0.30 mW on release 1.3's layout).
     - ``make power-split`` and its two new fault cases
   * - G3
     - Low
     - The plan's power grid section gave release 1.2's macro power as
       the current case.
     - The release notes' section "Plan of the speed grade" gives the
       window's figures of release 1.3 and the estimate at 1 GHz, and the budget with its
       drop.
     - Sign-off IR check of release 1.4
   * - G4
     - Low
     - The macro clock lead was balanced on placement wires with a routed
       rise from earlier layouts; release 1.3's highest pin came out
       0.5 ps under the window's top.
     - Judged on the routed tree by the clock report, which fails the
       layout. At 1,000 ps the rise differed by side (12 to 31 ps at SS),
       so each side is trimmed with its own rise, never nearer than 7 ps
       to the window's bottom (the rise moved by up to 8 ps between
       layouts, and the floor leaves 3 ps beyond half of that).
     - Clock report on the routed layout, at SS and FF
   * - G5
     - Low
     - After a scan test, the outputs in the first cycles of the next
       core reset depend on the values last shifted into the core reset
       synchronizer's output stage; the interface specification did not
       say so.
     - The interface specification, section "Core reset", says so and
       asks for the full reset after every scan test.
     - Bench run ``test=resets`` on the final netlist (shift of zeros)
   * - G6
     - High
     - The wakeup loop's budget at 1,000 ps left +2 to +4 ps against the
       goal of +20 ps before any real skew, and its worst path on release
       1.3's layout (register read to the queue) starts and ends in
       different scan groups, whose gates part below the root: with 30 ps
       of skew between them it misses by 26 ps.
     - The budget is restated with the goal, the clock-path derates and
       30 ps of skew: about 854 ps for the loop itself. Release 1.4's
       layout keeps the loop at +50.9 ps on the flow's parasitics, and the
       routed register tree of ``clk`` in func spans 12.6 ps at SS over all
       5,467 register clock pins, every group included.
     - ``make path-classes`` on run 27; sign-off setup goal (+52.7 ps)
   * - G7
     - Medium
     - The plan's loop figures disagreed: an ALU loop of about 550 ps
       against -61 ps of slack on release 1.3's layout at 1,000 ps (about
       1,028 ps with derates and clocks), and a wakeup loop of 1,500 ps in
       RVT that release 1.3 met at 1,111 ps with 4.5% SLVT.
     - The estimates are replaced by the measured figures, and each failing
       class's needed gain to +20 ps is given.
     - ``make path-classes`` on runs 20 and 27
   * - G8
     - High
     - Synthesis met 1,000 ps with 4 ps to spare against a goal of +20 ps,
       while the layout was still to cost wire, spare cells and repair.
     - Judged on the layout rather than by a tighter synthesis period: the
       routed layout at density 0.55 reached +54.5 ps (run 22) and the
       final +52.7 ps in the sign-off. A tighter synthesis period stays
       the next step if a later change loses that margin.
     - Sign-off setup goal, runs 22 and 27
   * - G9
     - Medium
     - Five classes failed at 1,000 ps, not four: the macro read (-13.3 ps)
       and write (-9.7 ps) classes had no fix named, and their figures rest
       on the typical-only macro view without being marked as estimates.
     - The plan lists five classes and marks the macro rows as estimates.
       Synthesis at 1,000 ps took them to +80.2 and +115.1 ps, so no BIST
       register stage was added.
     - ``make path-classes`` on run 27; BIST on the final netlist
       (``check-bist-netlist``, ``check-bist-timed``)
   * - G10
     - Medium
     - An earlier macro clock helps the read path and costs the write path
       alike, so a lead at the window's top (65 ps at SS) takes 18 ps from
       the write class against the aim of 47 ps; a window of 35 to 65 ps
       only decides which class takes a shortfall.
     - The window stays, since both classes now keep over 60 ps above the
       goal: the routed lead is 41.8 to 48.8 ps at SS, and the clock
       report gives the worst setup into and out of the macros (115.1 and
       80.2 ps) beside the lead.
     - Clock report at SS and FF on run 27; ``make path-classes``
   * - G11
     - Medium
     - The plan padded macro inputs for hold "since these paths have more
       than 900 ps of setup room", but the BIST's write data into the
       payload macros had +101 ps at 1,111 ps and -9.7 ps at 1,000 ps, and
       a pad at the pin delays that long path too.
     - The statement is removed. Release 1.4 needs no macro-input pad
       (worst macro-input hold at FF +100.1 ps), and the clock report gives
       the worst setup into the macro inputs beside their hold.
     - Clock report ("macro paths") and the ECO's hold report on run 27
   * - G12
     - Medium
     - The energy budget (126.8 mW) allowed a layout that would fail the
       2.4% IR limit (2.44% at 129.2 mW with 2.0 mW per macro), and the
       1.8 mW added per macro, given at full rate, stays fixed at a faster
       full rate without a reason.
     - The IR check binds separately, so such a layout fails the sign-off.
       The limits add 1.8 mW as a fixed figure, and the run record gives
       release 1.4 also with 2.0 mW per macro, as an estimate: 121.55 mW
       and 2.25% on VDD, against 119.15 mW and 2.20% signed off.
     - Sign-off power goal and IR check on run 27
   * - G13
     - Medium
     - The planned counter retiming (the event a cycle later) would move a
       counter against ``ERROR_CAUSE`` at the register port, which the
       interface specification fixes cycle by cycle.
     - The plan now names only a retiming that keeps every cycle at the
       ports and registers (the next count computed a cycle ahead). None
       was needed: the counters' worst path keeps +47.8 ps.
     - ``make path-classes`` on run 27; bench ``test=regport``
   * - G14
     - Low
     - The specification and the interface specification still gave
       1.111 ns and no ``CONFIG`` value for release 1.4, and did not say
       how release 1.3 is rebuilt once the main line moves to 1 GHz.
     - The clock tables give 1.000 ns (1.111 ns up to release 1.3), the
       release table gives ``0x0014041E``, and the release notes say that
       release 1.3 rebuilds from its own commit ab925ca.
     - Bench (``CONFIG`` read); release notes, section "Rebuilding an
       earlier release"

Outline B findings
==================

T1 to T3 came from a reading of release 1.4 (commit a51b5ff), and T4 to T8
from a review of the first plan of outline B. T9 and after came from a
review of the plan of outline B (now the plan's sections "Floorplan",
"Power" and "Targets", and the release notes' section "Path classes expected
in outline B") before the layout, made from the requirements and the plan
alone.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - Medium
     - Release 1.4 was signed off with 1.8 mW per macro at 1 GHz. Its
       figure with 2.0 mW (121.55 mW, 2.25% on VDD) was an estimate that
       no sign-off run judged.
     - The limits now add 2.0 mW per macro. Outline A's layout (run 27)
       was signed off again under them, power and drop in the window.
     - Sign-off power goal and IR check on run 27 under the renewed limits
   * - T2
     - Low
     - G4 said that no trim takes a side within 5 ps of the window's
       bottom, while the clock tree settings and the release notes give
       7 ps.
     - G4 gives 7 ps, with its reason.
     - Clock tree settings (``MACRO_TRIM_FLOOR``)
   * - T3
     - Low
     - The README listed the limits' 96,000 cells as a possible
       misstatement of "about 48,000".
     - The limits file says that it is a ceiling at twice the estimate,
       and the README no longer lists it.
     - Sign-off size check
   * - T4
     - High
     - A third of outline B's width is 805 M7 tracks against 909 over
       outline A, while the load-store buses that cross the slice do not
       shrink with the block.
     - Outline B keeps outline A's bands: six of 155 tracks, 918 bus
       tracks, 38.1% of its width, each 9.92 um wide. The target check
       counts the bus tracks against 918 on both outlines.
     - Target check (M7 bands) and the abstract check, both outlines
   * - T5
     - High
     - At 1,000 ps release 1.4's worst classes keep only 28 to 31 ps over
       the goal, and outline B's queue region is narrower and taller.
     - The inner columns stand 36 um from the outer ones, so the queue
       keeps 96% of its area (65.9 by 123.1 um). Each class's expected
       change and its fix are planned, and the queue is judged on the
       global routes before detailed routing.
     - ``make path-classes`` on both outlines
   * - T6
     - High
     - A width of 156.4 um gets 3 by 2 bump sites at most offsets on the
       chip's 50 um grid, 3 per rail against outline A's 6, and a sheet
       model puts the drop past 2.4%.
     - Outline B's place on the grid is fixed in the plan and the
       integration notes as a placement condition: a column 3.192 um
       inside the west edge and a row 12.640 um inside the south edge,
       four columns and three rows, six bumps a rail, the outer columns
       over the outer macro columns.
     - Sign-off IR check at those sites; floorplan IR stage
   * - T7
     - Medium
     - The grid was sized with a power estimate, not at 1.25 times the
       window's power with 2.0 mW per macro.
     - The floorplan IR stage of both outlines solves at 151.9 mW (1.25
       times release 1.4's window power with 2.0 mW a macro) against 3%.
     - Floorplan IR stage, both outlines
   * - T8
     - High
     - The locked benches instantiate ``koshi_iex``, and the sign-off
       takes the design's top as the bench's device and as the GDS cell
       of DRC and LVS, so a design named ``koshi_iex_b`` cannot be signed
       off by them.
     - Outline B is signed off as ``koshi_iex`` in its own build tree
       (``build/b``), with its own chain definitions and bench includes.
       ``make handoff`` writes its hand-off set renamed to ``koshi_iex_b``
       and checks that it differs from the signed-off set in the name
       alone.
     - ``make OUTLINE=b handoff`` and ``handoff-fault`` (a changed
       timing value and a moved wire both fail)
   * - T9
     - High
     - The plan's first fix for the wakeup loop (inner columns at 38 um)
       narrows the queue, and the same move was the adder loop's fix:
       every 2 um of pitch moves 4 um of width between the queue and the
       two datapaths.
     - The plan states the trade: 34 um for the wakeup loop, 38 um for
       the adder loop, taken only for the loop with the smaller slack on
       the global routes and only while the other keeps +20 ps there.
     - Global-route and routed slack by class, ``make path-classes``
   * - T10
     - High
     - With power held only to 3% over outline A's, an outline A at
       124 mW would let outline B draw 127.7 mW, over release 1.4's
       126.8 mW, and the area had the same gap against 8,172.3 um2.
     - Outline B is held to the lower of each pair: its ``power_mw`` goal
       is the lower of 1.03 times outline A's figure and 126.8 mW, and the
       area target the lower of 1.03 times outline A's area and
       8,172.3 um2.
     - Sign-off power goal; target check (standard-cell area)
   * - T11
     - Medium
     - Release 1.4's plan said that the limits count 1.8 mW per macro, so
       outline B's IR check "with 2.0 mW a macro" and its power goal
       against outline A's could not both come from one limits file, or
       would compare unlike figures.
     - Each outline has its own locked limits file, and both count 2.0 mW
       a macro. Outline B's goals stand in ``signoff/koshi_iex_b.toml``.
     - Sign-off power check of both outlines (macro power read from each
       report)
   * - T12
     - Medium
     - The bump placement condition fixed the grid's offset but not which
       rail stands where, while a shift of one pitch or a mirrored place
       swaps the rails and the rails' drops differ.
     - The plan and the integration notes name the bump at (3.192, 12.640)
       um as VSS, with the rails alternating from it.
     - Sign-off IR check at the listed sites
   * - T13
     - Medium
     - The M7 left to the block's signals outside the bands and the macros
       falls from 80.3 to 60.4 um, and a placement estimate says little
       about overflow.
     - Detailed routing starts only with no overflow on the global
       routes, and outline B's global-route overflow and setup are
       recorded beside outline A's.
     - Route stage rule; the run record "Outline B"
   * - T14
     - Medium
     - The planned fixes (more SLVT, density) lie outside the per-outline
       settings and would change outline A, and CI did not take outline B
       at all.
     - CI takes outline B through placement with its floorplan IR and
       target checks. A change of synthesis or of shared settings is
       signed off again on outline A. None was needed.
     - CI (``layout-place-b``)
   * - T15
     - Low
     - Outline B was held to release 1.4's targets, which include the
       1.6 to 1 outline and release 1.3's pin order.
     - The plan lists the targets that outline B replaces: its own
       outline, and outline A's pin order.
     - Target check (outline); pin order check
   * - T16
     - Low
     - A pin list rewritten from each abstract would check the abstract
       against itself.
     - ``signoff/koshi_iex_b_pins.txt`` was written once from the first
       accepted abstract and is committed; the build never writes it, and
       the pin list check holds each later abstract to it place by place.
     - Pin list check, and its fault target
   * - T17
     - Low
     - The pads of the outer bump columns overhang the side edges by
       4.8 um, and a second outline B placed beside the first at its own
       width gets only three bump columns.
     - The integration notes state that a neighbour's M9 under the
       overhang must carry the same rail or nothing, and that instances
       of outline B stand at multiples of 50 um apart along the grid.
     - Integration notes (outline B); the spacing rule is superseded by
       K7

Hand-off findings
=================

K1 to K4 came from a reading of release 1.5 (commit eccd8f4). K5 to K9 were
found while the plan and the integration notes were rewritten for release
1.6 and while the capture check was built, and K10 to K22 in a reading of
every document against the run records and the reports, made from the
requirements and the repository alone by a reader who had not written
them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - K1
     - Medium
     - The plan was written by release. After the design's own sections
       came "Release 1.3 power and area", "Release 1.4 speed grade" and
       "Outline B", so a reader needed all three to know the released
       design, and early sections no longer held: "RTL freeze" said that
       ``CONFIG`` reads release ``0x13`` while releases 1.4 and 1.5 read
       ``0x14``, and "Group shares and shift power" compared shift with
       the functional rate at 900 MHz.
     - The plan describes the released design at 1 GHz with both outlines
       side by side, in new sections "Power" and "Targets" among the
       design's own. The plans and measurements of past releases moved to
       their sections of the release notes. ``CONFIG``, the clock table
       and the shift power state the released design.
     - Reading review (K10 to K22)
   * - K2
     - Medium
     - The README was 16,390 characters, with a status paragraph of about
       20 lines and a table of 28 make targets, where the requirements ask
       for a short README that opens with the design, one small layout
       picture and a table of targets against measured results.
     - The README is under 8,000 characters. The guide to the make targets
       moved to the integration notes, section "Building and checking".
     - Reading review
   * - K3
     - Low
     - Capture power and drop had been listed as not measured since
       release 1.0, while at a capture edge every scan flop can change at
       once.
     - The capture IR check measures the power of one capture cycle and
       the static drop of each rail on both outlines' final layouts, and
       fails above 3%. It is part of ``make check-own`` and ``make
       signoff``, and its report joins the IR reports.
     - ``make check-capture-ir`` and ``make check-capture-ir-fault`` on
       both outlines (run record "Capture power and drop")
   * - K4
     - Low
     - ``tb/pending`` still held the row that let any item stand open while
       outline B was laid out. The locked testbench has no pending list
       now, which the sign-off counts as an empty one, so the row failed
       the lock check.
     - ``tb/pending`` is removed.
     - Sign-off lock check on both outlines
   * - K5
     - Low
     - The plan named the macro instances by names that the RTL does not
       use, gave the routed ECO's hold aim as 2 ps past the margin where
       the settings give 3 ps, said that the shift hold round pads the
       scan-in pins alone while it also pads the paths from the input
       ports, and gave pin spacings and spare island figures of earlier
       layouts.
     - The plan gives ``g_payload[L].u_payload`` and
       ``g_copy[c].g_bank[b].u_bank``, the settings' 3 ps, both kinds of
       padded end, and the figures of runs 27 and 29.
     - Reading review; ECO hold report; target check (spares)
   * - K6
     - Medium
     - The integration notes said that outline B's scan chains are
       outline A's. Run 29's scan definition has other lengths or inversion
       on chains 4, 5, 8 and 9, and the core reset synchronizer's output
       stage heads chain 9 in outline B and chain 11 in outline A, so a
       pattern set fits one outline only.
     - The integration notes give each outline's chains from its own scan
       definition and say that patterns are made for each outline.
     - Scan shift check on each outline's final netlist; hand-off scan
       definitions of both outlines
   * - K7
     - Medium
     - F1 and T17 ask instances to stand at multiples of 50 um apart. The
       rails alternate along both axes, so an instance moved by one pitch
       gets the other rail on every bump site, and a mirrored one can.
     - The integration notes require the layout's own orientation and a
       distance between two instances of one outline of an even number of
       pitches counted over both axes (100 um along one axis, or 50 um
       along each).
     - Integration notes, section "Bump sites"; IR check at each outline's
       bump sites
   * - K8
     - Low
     - The integration notes said that ``make signoff`` builds outline A
       alone, that the bump settings lie in the IR settings, and that every
       input goes straight into a register, which the 12 reserved
       ``disp_uop`` bits do not.
     - The guide says that ``make signoff`` builds both outlines, points to
       ``flow/outlines`` for the bump settings, and names the reserved bits.
     - Reading review
   * - K9
     - Low
     - A capture figure from one pattern says little: the capture IR
       check's first trial took seed 1 alone and found no macro clocked in
       outline B (14.0 mW) against six in outline A (41.8 mW).
     - The check captures eight patterns and measures the one that clocks
       the most macros, then changes the most flops (12 of 12 macros in
       outline A, 9 of 12 in outline B).
     - ``make check-capture-ir`` (run record "Capture power and drop")
   * - K10
     - High
     - When the shift and capture IR checks became one script, the shift
       case read its activity under the scope of a bench named after the
       case, ``koshi_shift_tb``, while the scan bench is ``koshi_scan_tb``.
       The check annotated no pin and stopped with an error on both
       outlines, and the documents still called the checks working.
     - The script names each case's bench. The shift check was run again
       on both outlines and gave release 1.5's figures (0.185% and 5.92 mW
       on outline A).
     - ``make check-shift-ir`` on both outlines; the own checks of the
       clean build (run record "Release 1.6")
   * - K11
     - High
     - The release notes' section "Release 1.6" cited a run record and a
       clean build that did not exist yet, and its commit cell said "see
       below" with nothing below.
     - The section says that the clean build and the release runs are
       made from the release commit and recorded after it, in the run
       record "Release 1.6", which names the commit.
     - Run record "Release 1.6"
   * - K12
     - Medium
     - The plan, the integration notes, the release notes and the run
       record "Outline B" said that outline B's settings record its own
       clock-branch rises. The settings hold outline A's rises, and outline
       B's stand only in a comment, so a later layout would use outline
       A's again.
     - Each says that the settings still hold outline A's rises and that a
       later layout of outline B must set its own first.
     - Clock report of a later layout, which stops on a missed lead
   * - K13
     - Medium
     - Four rows of the run record "Outline B" gave hold at FF of +9.4 ps
       (outline A) beside a sign-off row of +9.1 ps, since they came from
       ``make path-classes`` and not from the sign-off run.
     - The rows are marked as path-class figures, and the text gives the
       sign-off's values beside them.
     - Sign-off reports of runs 27 and 29
   * - K14
     - Medium
     - The section "Hand-off findings" named reading-review rows that it did
       not yet hold, and K3 claimed the capture fault run on both outlines
       while only outline A's had been run.
     - The rows K10 to K22 were added, and the fault run was made on
       outline B too.
     - ``make OUTLINE=b check-capture-ir-fault``
   * - K15
     - Low
     - The release notes said that the main line builds release 1.4 and
       only its own layout, the README called ``tb/pending`` empty where it
       was removed, and the integration notes gave ``tb/netlist`` as the
       only folder of netlist benches while the capture bench stands in
       ``tests/netlist``.
     - Each statement gives the released state.
     - Reading review
   * - K16
     - Low
     - T17's spacing rule (instances a multiple of 50 um apart) still
       stood beside K7's.
     - T17 says that K7 supersedes its rule.
     - Integration notes, section "Bump sites"
   * - K17
     - Low
     - The plan gave 116.7 and 96.9 um of M7 left to the block's signals,
       T13 80.3 and 60.4 um. The first counts the macro columns, whose M7
       carries the macros' power.
     - The plan gives both figures, each named.
     - Target check (M7 bands)
   * - K18
     - Low
     - The capture record gave seed 2 of outline A as a pattern that clocks
       every macro and changes more flops, while it changed the fewest of
       the eight.
     - The record says that no pattern did both.
     - Run record "Capture power and drop"
   * - K19
     - Low
     - The records of release 1.5 gave the sign-off runs' times as 22:24
       to 23:03 and 22:46 to 23:33 UTC, where the excerpt gives starts of
       22:22 and 22:48 and the reports were written at 23:03 and 23:29.
     - The records give the excerpt's starts and the reports' times.
     - ``runs/excerpts/signoff_release_1_5_work_tree.txt``
   * - K20
     - Low
     - The open items of the release notes left out the timing models'
       read-back and the chain headed by the reset synchronizer, which the
       README and the integration notes list.
     - Release 1.6's list holds both.
     - Reading review
   * - K21
     - Low
     - The integration notes' reset procedure put the first credits "in
       the second cycle after the core leaves reset", which reads as
       ``R+2`` where the interface specification gives ``R+1``.
     - The procedure cites the interface specification's ``R+1``.
     - Testbench rule on the first grant after a core reset, in every
       run with a reset (``test=resets``)
   * - K22
     - Low
     - The tools guide did not name ``route_repair.tcl``, the route stage's
       hook that the make include sets.
     - The guide describes it.
     - Reading review

Release 1.7 findings
====================

L1 and L2 were found in a reading of release 1.6 (commit a187ef0) against
the requirements and the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - High
     - A same-bank pair alone on the port in n, with a load marker for its
       lane in n+1, n+3 and so on and each load returned on the cycle after
       its marker, never completed while the loads went on. Each load held
       the lane in the pair's first RF cycle, so the pair was replayed, and
       it was picked again one cycle later to meet the next load: 1,499
       replays in 3,000 cycles, though the lane was free in every second
       cycle. The pair needed two lane slots in a row, since it parked its
       first word in operand register A, which a load in its OP cycle
       overwrote.
     - A pair whose lane is held in its first RF cycle waits there without
       a bank read or a replay and reads in the first cycle without a hold.
       A load moves its word through operand register B with A masked at
       the ALU input, so the pair's first word can be parked in A in the
       load's OP cycle. The pair needs one free cycle of its lane and is on
       the buses in n+8 in the case above.
     - ``test=loads``, phase "same-bank pair against a load every second
       cycle", which fails on every lane with the RTL of release 1.6
   * - L2
     - High
     - ``scan_en`` was held by case analysis in every sign-off mode (0 in
       ``func`` and ``capture``, 1 in ``shift``), so no sign-off mode timed
       it into the scan enables, the group, macro and BIST gate enables and
       the shift phase counter. Only the flow's constraints did, and the
       capture and shift ECO rounds after that round added cells and wires.
       A late fall before the capture edge lets flops shift instead of
       capture, and a late rise before the first shift edge clocks all four
       groups on one edge.
     - ``capture`` leaves ``scan_en`` free with the test ports' budget of 0
       to 500 ps, so the sign-off times its setup and hold at SS and FF with
       the block's margins and the flow's capture round repairs its hold.
       The integration notes give its setup and hold at the block pin.
     - Sign-off, mode ``capture``, in runs 30 and 31
