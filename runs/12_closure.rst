Closure run
===========

Run 9 is the final layout: the flow at commit 582fab0, from the frozen RTL
(commit 79e81c5) through synthesis, the floorplan with the M7 bands beside
the macro columns and the three-row bump map of the record "Static IR drop",
placement, the clock tree, routing, the three ECO rounds of the record
"Shift hold on the scan-in pins", GDS and the hand-off views. It was built
with ``make layout`` in ``build/flow`` and judged by one whole run of the
sign-off command (``signoff run signoff/koshi_iex.toml -j 8 --record``, into
``build/signoff/whole``) and by ``make check-own``. The summary lines, the
worst path of each mode and corner and the drop of each net are in
``excerpts/signoff_run9.txt``.

Flow
----

=================================  ==========  =========  ===================================
Stage                              Setup SS    Hold       Other
                                   (ps)        (ps)
=================================  ==========  =========  ===================================
Placement                          -0.96       \-         die 176.256 x 111.240 um
Clock tree, after repair           +33.1       +0.9
Global route, before repair        -261.0      +1.3
Global route, after three rounds   -44.1       +10.1      no edge short of tracks
Detailed route, extracted          +17.6       +6.2       0 violations
ECO, every round                   +17.6       +16.9 FF   capture round: 189 hold cells;
                                                          shift round: none needed
=================================  ==========  =========  ===================================

Global route read 62 ps worse than extraction after detailed routing, so
the route stage's guard stands at -50 ps (the flow's route settings give
the reason). The layout is the same, cell for cell, as the experiment that
first took this floorplan past that guard.

Sign-off
--------

The whole run passed 27 checks, and failed one item: the static IR check
passed both nets but failed its pending item, since ``signoff/pending``
still held the row ``koshi_iex:ir`` from run 7 and nothing failed under it.
The verdict was ``SIGNOFF FAIL`` for that item alone. The row was removed,
with the row ``shift-hold-scan-only``, at commit 708536f. Frozen, antenna,
rebuilt, levels and faults had nothing to judge; the record check wrote
``signoff.csv`` instead of comparing.

Worst path of each mode and corner (ps):

=======  ======  ========  ===================================================================
Mode     Corner  Slack     Path
=======  ======  ========  ===================================================================
func     SS      +26.3     setup, ``u_issue.u_register_read.ev_issue[0]`` to
                           ``u_control.u_counters.count[63]``
func     SS      +50.4     hold, ``u_issue.u_dispatch.port_header[39]`` to ``port_header[38]``
func     FF      +346.1    setup, ``ld_valid[0]`` to ``u_issue.u_load_tags.port_valid[0]``
func     FF      +16.6     hold, ``u_issue.u_dispatch.port_payload[119]`` to
                           ``port_payload[124]``
shift    SS      +1011.1   setup, ``reg_rst_n`` to ``u_clock.u_reg_rst_sync.first``
shift    SS      +50.4     hold, ``port_header[39]`` to ``port_header[38]`` on ``shift_clk2``
shift    FF      +1061.8   setup, ``reg_rst_n`` to ``u_clock.u_reg_rst_sync.first``
shift    FF      +2.3      hold, ``reg_wdata[4]`` to ``u_control.u_regport.access_wdata[4]``
capture  SS      +1011.1   setup, ``reg_rst_n`` to ``u_clock.u_reg_rst_sync.first``
capture  SS      +50.4     hold, ``port_header[39]`` to ``port_header[38]``
capture  FF      +1061.8   setup, ``reg_rst_n`` to ``u_clock.u_reg_rst_sync.first``
capture  FF      +11.9     hold, ``reg_wdata[4]`` to ``u_control.u_regport.access_wdata[4]``
=======  ======  ========  ===================================================================

The hold margin of +2.3 ps in shift at FF is the input ``reg_wdata[4]``
into its register-port register, timed on ``test_clk`` from the port while
the register is clocked by the late ``shift_clk_reg`` (see the record
"Clock tree of the final layout"). The flow's own timing read +0.8 ps
there. It is a functional input, so the shift round may not pad it; the
capture round padded it for capture hold, which reads +11.9 ps.

Static IR drop at the workload power (102.3 mW, 82.2 mW of it in the twelve
macros), against 2.4%:

=====  ================  =====================================================
Net    Drop              Worst node
=====  ================  =====================================================
VDD    1.99% (13.9 mV)   ``g_copy[1].g_bank[2]`` at (170.932, 54.96) um
VSS    1.67% (11.7 mV)   ``g_copy[0].g_bank[1]`` at (5.044, 54.96) um
=====  ================  =====================================================

The split of the drop by layer (``scripts/ir_split.py`` on the grid network
of the final layout, loaded with this run's instance powers, within 1.6 mV
of the check's terminal drops) puts 2.3 mV (VDD) and 3.0 mV (VSS) local to
the macro, 0.9 and 0.4 mV on M6 and M7, and 11.6 and 8.7 mV on M8 and M9 to
the bump. The drop maps by layer are ``ir/run9_VDD.png`` and
``ir/run9_VSS.png``. The figures hold for the bump offset that the
integration notes require.

Other figures of the run: cell area 7,897 um2, utilization 56.7%, 61,606
placed cells, wire length 704,611 um, DRC 0 judged violations (65,990
markers in 13 rules that stock blocks break too), router violations 0,
clock skew 133.6 ps (``test_clk`` in shift, the register-port lag), and
the clocks check, port skew at the port registers included, passed 30 of 30
items.

Own checks
----------

``make check-own`` passed all seven checks on the final netlist:

* scan shift through all 16 chains with the staggered group clocks, without
  delays and with the routed delays at SS and FF, no mismatch and no timing
  check violation; at most 13.78% of scan flops switch on one test-clock
  edge (765 of 5,551, edge 1,845);
* four-state reset: 0 failures of 3,880 checks after reset and 0 of 33 on
  entry to shift;
* shift static IR: VDD 0.245% (1.72 mV), VSS 0.192% (1.35 mV), at 5.70 mW,
  against 3%;
* SLVT share 3.52% of the 61,606 cells of the final netlist (8.16% after
  synthesis), against 28%;
* memory BIST over all twelve macros, signature ``6F0B529B15D0A6ED``, no
  fail, also with the routed delays at SS and FF (no violation outside the
  synchronizers' first flops).

Clean checkout
--------------

The record of ``make signoff`` from a clean checkout is in the record
"Release 1.0".

What was not run
----------------

The DRC deck ran on 44 of the die's 216 windows, as the sign-off command
draws them. The macro views are typical only, so the paths through the
macros, the macro power and the IR drop are estimates. Glitch power is left
out of the workload power.
