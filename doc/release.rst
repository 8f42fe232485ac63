=====================
Koshi-IEX release 1.0
=====================

Release 1.0 is the commit tagged ``release-1.0``. It hands Koshi-IEX to
chip integration as one flat hard block, ``koshi_iex``, in ASAP7 at
900 MHz.

What 1.0 contains
=================

* The RTL, frozen at commit 79e81c5, with its testbench, reference model and
  macro model.
* Constraints for the func, shift and capture modes and for the flow.
* The synthesis, scan, floorplan, power-grid, placement, clock-tree,
  routing, ECO and view scripts. ``make signoff`` builds every result from
  the sources: the final layout, the GDS with the cells and macros merged,
  and in ``build/views`` the hand-off views (final netlist with the scan
  chains in place, LEF abstract, Liberty and SPEF of the slow and fast
  corners, the SDC of each mode, the scan definition) and the IR reports of
  both modes.
* The sign-off configuration with the specification's limits, the
  project's own checks and their bad inputs.
* The plan, the interface specification, the integration notes and the
  design review in ``doc/``, and the run records in ``runs/``.

The final layout is run 9, the flow at commit 582fab0; later commits up to
the release change the hand-off reports and documents, not the layout.

What is signed off
==================

``make signoff`` from a clean checkout of the release commit, with
``build/`` linked to an empty cache folder, runs every stage, the whole
sign-off run, the project's own checks and the IR reports. The release
bars are then checked with ``signoff run signoff/koshi_iex.toml --release``.
Both verdicts, with the commit and the date of each run, are in the run
record "Release 1.0".

On the final layout the sign-off command reads setup +26.3 ps and hold
+2.3 ps over every mode at the slow and fast corners, a static drop of
1.99% (VDD) and 1.67% (VSS) against 2.4% at the workload power of
102.3 mW, and no DRC, LVS or routing violation. The own checks pass: scan
shift through all 16 chains with the staggered group clocks, also with the
routed delays at SS and FF; memory BIST over all twelve macros on the final
netlist, also with the routed delays; the four-state reset simulation; the
shift static drop (0.245% and 0.192% with at most 13.78% of scan flops
switching on one edge); and the SLVT share (3.52%). Shift hold is repaired
on the scan-in pins alone, and the test-mode repair costs no functional
setup.

What stays open
===============

Nothing is listed in the sign-off configuration's pending list. These
stand outside the sign-off:

* The static drop figures hold for the bump sites of the integration notes'
  bump table: bump rows 5.62 um above the south edge and columns 13.13 um
  from the west edge, on a 50 um pitch. The chip must place every instance
  on those sites, or rerun the IR check with its own sites.
* The macro clock lead is 110.0 ps at the slow corner against the plan's
  50 ps within 15 ps, and 59.6 ps, within, at the fast corner. The tree is
  built for the fast corner, and the lead grows with cell delay. Timing is
  met with it at every corner.
* Shift hold at the fast corner has 2.3 ps of margin, at the register-port
  input ``reg_wdata[4]``, whose register is clocked late in shift.
* The macro views are typical only, so paths through the macros, the macro
  power and the IR drop are estimates. The IR check counts each macro at
  6.84 mW: 5.04 mW from the macro view's internal power at the workload and
  the 1.8 mW per macro that the limits file adds.
* Capture power is not measured, and the timing models were read back only
  by the timer that wrote them.
* Four mutants of the 30 over all modules and one of the 20 in control
  logic survive the testbench; the sign-off run lists them, and the bars
  (26 of 30, 14 of 20) are met.
