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
     - `Queue depth trial synthesis <synth_depth.rst>`_
   * - 2
     - 0a676b0
     - placement, depth 32
     - +11
     - 0
     - \-
     - \-
     - \-
     - 6,700
     - `First placement <02_first_placement.rst>`_
   * - 3
     - 68ffc36
     - clock tree, depth 30
     - +28
     - 0
     - +1.3
     - \-
     - \-
     - 6,360 before the tree
     - `Clock tree and first routes <03_clock_tree_and_route.rst>`_
   * - 4
     - 68ffc36
     - global route, depth 30
     - -156
     - \-
     - \-
     - peak 145%
     - \-
     - \-
     - `Clock tree and first routes <03_clock_tree_and_route.rst>`_

The picture ``layout.png`` is made by ``make place-picture`` (the script
``flow/picture.tcl``) from the placed database of run 3 and reduced to 640
pixels wide for the repository.
