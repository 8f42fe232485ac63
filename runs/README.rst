====
Runs
====

Each row is one run of the flow that decided something. Timing is at the
slow corner (SS, 0.63 V, 100 C) in the flow's constraints, with 5% derates
and 33 ps of setup uncertainty. Before the clock tree the clocks are ideal.
Area is the standard-cell area without the 2,809 um2 of the twelve macros
(each 8.36 by 28 um, 234 um2, placed with halos), and utilization counts
cells, taps and macros over the core. A dash marks a figure that the stage
does not give. Figures that rest on the typical-only macro view are
estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - fbecb2d
     - synthesis, depths 28, 30, 32
     - see record
     - \-
     - \-
     - \-
     - \-
     - 6,284 (depth 30)
     - `Queue depth trial synthesis <synth_depth.rst>`__
   * - 2
     - 0a676b0
     - placement, depth 32
     - +11
     - 0
     - \-
     - \-
     - \-
     - 6,700
     - `First placement <02_first_placement.rst>`__
   * - 3
     - 68ffc36
     - clock tree, depth 30
     - +28
     - 0
     - +1.3
     - \-
     - \-
     - 6,360 before the tree
     - `Clock tree and first routes <03_clock_tree_and_route.rst>`__
   * - 4
     - 68ffc36
     - global route, depth 30
     - -156
     - \-
     - \-
     - peak 145%
     - \-
     - \-
     - `Clock tree and first routes <03_clock_tree_and_route.rst>`__
   * - 5
     - not committed
     - global route, layout A
     - \-
     - \-
     - \-
     - failed, peak 167%
     - \-
     - \-
     - `Routing closure <04_routing_closure.rst>`__
   * - 6
     - ecbe807
     - routed, ECO, GDS (layout B); whole sign-off at d4ff3d2
     - +8.9 (flow, extracted); sign-off setup +20
     - 0
     - +2.7 (flow); sign-off -78 in shift
     - none short of tracks, peak 121%
     - 0
     - 7,766
     - `Routing closure <04_routing_closure.rst>`__, `First whole sign-off run <05_first_signoff.rst>`__
   * - 7
     - f9d119c
     - routed, ECO per mode, GDS, views; whole sign-off
     - +29.6 (flow, extracted); sign-off setup +41.1
     - 0
     - +7.5 (flow); sign-off hold +15.3
     - none short of tracks
     - 0
     - 7,948
     - `Second whole sign-off run <06_second_signoff.rst>`__
   * - 8
     - 844630a
     - routed, ECO, GDS (layout D, new grid); sign-off power and IR only
     - +7.9 (global route after repair); +42.1 (flow, extracted)
     - 0
     - +4.3 (flow)
     - none short of tracks
     - 0
     - \-
     - `Static IR drop <10_static_ir.rst>`__, run 9 supersedes its clock record
   * - 9
     - 582fab0
     - routed, ECO per mode, GDS, views (final layout); whole sign-off
     - -44.1 (global route after repair); +17.6 (flow, extracted); sign-off setup +26.3
     - 0
     - +6.2 (flow, before the ECO); sign-off hold +2.3
     - none short of tracks
     - 0
     - 7,897
     - `Closure run <12_closure.rst>`__, `Shift hold on the scan-in pins <08_shift_hold.rst>`__,
       `Clock tree of the final layout <11_clock_tree.rst>`__, `Hand-off views <09_views.rst>`__,
       `Release 1.0 <13_release.rst>`__ (``make signoff`` from clean checkouts: the same figures)
   * - 10
     - uncommitted: d7d1e94 without the lowered aim and the search
     - routed, ECO per mode, GDS, clock report; no spare cells
     - +22.9 (global route after repair); +35.8 (flow, extracted)
     - 0
     - +12.0 (flow, before the ECO)
     - none short of tracks
     - 0
     - \-
     - `Release 1.1 clocks <15_clocks_1_1.rst>`__
   * - 11
     - d7d1e94
     - routed, ECO per mode, GDS, clock report; no spare cells; sign-off slack, electrical and clocks
     - +24.8 (global route after repair); +40.3 (flow, extracted); sign-off setup +49.6
     - 0
     - +11.0 (flow, after the ECO); sign-off hold +21.2
     - none short of tracks
     - 0
     - \-
     - `Release 1.1 clocks <15_clocks_1_1.rst>`__
   * - 12
     - eb6f592
     - routed, ECO per mode, GDS, views, with spare cells (final layout of release 1.1); whole sign-off
     - -8.1 (global route after repair); +25.7 (flow, extracted); sign-off setup +40.7
     - 0
     - +8.0 (flow, func round); +12.6 (flow, every mode at FF); sign-off hold +17.5
     - none short of tracks
     - 0
     - 8,102, the 1,064 spare cells included
     - `Release 1.1 clocks <15_clocks_1_1.rst>`__, `Release 1.1 <16_release_1_1.rst>`__
   * - 13
     - 3b568cc
     - metal ECO of release 1.2 on run 12, first mapping (island 54); equivalence; sign-off logic, timing and layout groups, stopped before its clocks check
     - \-
     - \-
     - \-
     - \-
     - 0 (router)
     - 8,102
     - `Release 1.2 <17_release_1_2.rst>`__
   * - 14
     - 3b568cc and the release commit's changes
     - metal ECO of release 1.2 on run 12 (islands 59 and 60), the final layout of release 1.2; whole sign-off
     - sign-off setup +40.7
     - 0
     - sign-off hold +17.4
     - \-
     - 0
     - 8,102, 15 spare cells in use
     - `Release 1.2 <17_release_1_2.rst>`__
   * - 15
     - b8b76f1's flow before the pin list (not committed)
     - routed, ECO, GDS: roots rebuilt, SLVT tree and macro branch, no register delays, delay cells; sign-off slack, clocks and power
     - sign-off setup +52.1
     - 0
     - sign-off hold +6.6
     - \-
     - 0
     - 7,512.5 (standard cells without spares, taps and fill)
     - `Release 1.3 power and area <18_power_area_1_3.rst>`__
   * - 16
     - not committed
     - routed, ECO: west pins from the pin list; failed the ECO hold report (2.2 ps in shift)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Release 1.3 power and area <18_power_area_1_3.rst>`__
   * - 17
     - 9ea2ee7 and trials
     - RTL clock gates: routed and power-checked in one form (100.22 mW), three placements of the other left 8 to 9% of the die over global routing capacity
     - \-
     - \-
     - \-
     - 3,650 tracks over 115%
     - 1,471 (detailed routing)
     - \-
     - `Release 1.3 power and area <18_power_area_1_3.rst>`__
   * - 18
     - 5a4dfc2 and trials
     - routed, ECO, GDS: LVT tree and threshold recovery (101.39 mW); scan group skew 53 to 59 ps
     - flow +13.3
     - 0
     - flow +9.7
     - \-
     - 0
     - \-
     - `Release 1.3 power and area <18_power_area_1_3.rst>`__
   * - 19
     - c4df546
     - routed, ECO, GDS, views: the first final layout of release 1.3; whole sign-off (power goal and resets run failed)
     - sign-off setup +55.8
     - 0
     - sign-off hold +9.9
     - \-
     - 0
     - 7,546.2 (standard cells without spares, taps and fill); 102.03 mW
     - `Release 1.3 power and area <18_power_area_1_3.rst>`__
   * - 20
     - 605fc5d
     - routed, ECO, GDS, views: macro clock gates and the chain head; the final layout of release 1.3; whole sign-off
     - sign-off setup +40.9
     - 0
     - sign-off hold +9.5
     - \-
     - 0
     - 7,566.95 (standard cells without spares, taps and fill); 73.53 mW
     - `Release 1.3 power and area <18_power_area_1_3.rst>`__, `Release 1.3 <19_release_1_3.rst>`__
   * - 21
     - 86bf2fb
     - synthesis and placement at 1,000 ps, density 0.6; stopped at global route (setup -110.7 after repair)
     - GR -110.7
     - \-
     - \-
     - 12,755 tracks
     - \-
     - \-
     - `Release 1.4 speed grade <20_release_1_4_speed_grade.rst>`__
   * - 22
     - 264c2aa
     - routed, ECO, GDS, views at density 0.55; slack and electrical checks passed; macro lead 21 to 33 ps at SS, missed
     - sign-off setup +54.5
     - 0
     - sign-off hold +9.3
     - 6,483 tracks
     - 0
     - \-
     - `Release 1.4 speed grade <20_release_1_4_speed_grade.rst>`__
   * - 23
     - not committed
     - macro branch: register root delay (SLVT BUFx4) first; macro lead 47 to 68 ps at SS, missed
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - `Release 1.4 speed grade <20_release_1_4_speed_grade.rst>`__
   * - 24
     - not committed
     - macro branch: routed rise 22 ps; lead 47 to 69 ps at SS, missed
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - `Release 1.4 speed grade <20_release_1_4_speed_grade.rst>`__
   * - 25
     - not committed
     - macro branch: each side's own rise; clock report met; a register 27.6 um from a spare island
     - flow +45
     - 0
     - flow +9
     - \-
     - 0
     - \-
     - `Release 1.4 speed grade <20_release_1_4_speed_grade.rst>`__
   * - 26
     - not committed
     - spare islands held FIRM; north-west macro lead 33.2 ps at SS, missed
     - flow +45
     - 0
     - flow +9
     - \-
     - 0
     - \-
     - `Release 1.4 speed grade <20_release_1_4_speed_grade.rst>`__
   * - 27
     - f8f2095, 6cded22
     - routed, ECO, GDS, views: a trim past the floor taken back; the final layout of release 1.4; whole sign-off
     - sign-off setup +52.7
     - 0
     - sign-off hold +9.1
     - \-
     - 0
     - 7,704.76 (standard cells without spares, taps and fill); 119.15 mW in the window
     - `Release 1.4 speed grade <20_release_1_4_speed_grade.rst>`__, `Release 1.4 <21_release_1_4.rst>`__
   * - 28
     - work tree before 24e79bd
     - outline B, routed: west pins moved off the tracks, stopped in the ECO stage
     - +39.3
     - 0
     - +5.1
     - 0
     - 35
     - \-
     - `Outline B <22_outline_b.rst>`__
   * - 29
     - 24e79bd
     - outline B, routed, ECO, GDS, views: the final layout of outline B; whole sign-off
     - sign-off setup +29.3
     - 0
     - sign-off hold +10.1
     - \-
     - 0
     - 7,672.27 (standard cells without spares, taps and fill); 121.18 mW in the window
     - `Outline B <22_outline_b.rst>`__, `Release 1.5 <23_release_1_5.rst>`__
   * - 30
     - 4a2bc10, 12e98fd
     - release 1.7's RTL, outline A: placement, tree, route, ECO, GDS, views; whole sign-off
     - sign-off setup +45.3
     - 0
     - sign-off hold +9.0
     - 7,908 tracks
     - 0
     - 7,743.12 (standard cells without spares, taps and fill); 120.68 mW in the window
     - `Release 1.7 <26_release_1_7.rst>`__
   * - 31
     - 4a2bc10, 12e98fd
     - release 1.7's RTL, outline B: placement, tree, route, ECO, GDS, views; whole sign-off
     - sign-off setup +28.0
     - 0
     - sign-off hold +9.2
     - 2,297 tracks
     - 0
     - 7,682.81 (standard cells without spares, taps and fill); 120.10 mW in the window
     - `Release 1.7 <26_release_1_7.rst>`__

The picture ``layout.png`` is made by ``make final-picture`` (the script
``flow/picture.tcl``) from the final database of run 30 and reduced to 640
pixels wide and 64 colours for the repository, and ``outline_b.png`` is the
routed layout of run 31, made the same way with ``make OUTLINE=b
final-picture``. The record "Surviving mutants after release 1.0"
(``14_mutants.rst``) covers testbench work after the release, with no
layout run, the record "Capture power and drop" (``24_capture_power.rst``)
the capture IR check on the final layouts of runs 27 and 29, and the
record "Release 1.6" (``25_release_1_6.rst``) the verdicts of release 1.6,
which has no layout run of its own. ``ir/`` holds the drop maps that the
records show. ``signoff.csv`` holds the main figures of the last whole
sign-off run of each outline, written by the sign-off command's
``--record``: run 30 for ``koshi_iex`` (outline A) and run 31 for
``koshi_iex_b`` (outline B). Release 1.3's figures (run 20) are in the file
at commit ab925ca, release 1.2's (``koshi_iex_eco1``) at commit 95d0c97 and
release 1.6's (runs 27 and 29) at commit a187ef0. From run 27 on, power is
counted over the bench's steady four-issue window; earlier rows count the
whole workload run.
