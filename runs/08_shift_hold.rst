Shift hold on the scan-in pins
==============================

The requirement is that shift hold closes without costing functional setup.
This record gives the hold repair of the test modes on the final layout,
run 9: the layout that the flow made at commit 582fab0 in ``build/flow``.
The figures come from the ECO hold report, ``reports/eco_hold.rpt`` in the
flow's build folder, which ``make layout`` writes after the ECO stage. The
report times each database and mode in a session of its own, with the
routed parasitics that the ECO rounds extracted, at SS and FF.

The ECO rounds
--------------

The ECO stage works on the routed database in three rounds, each in a
session of its own, in this order:

=================  ====================  ==========================================
Round              Constraints           Ends that it may pad, and why
=================  ====================  ==========================================
``5_eco_flow``     the flow's            any end: the flow's constraints time the
                                         paths that the block runs on
``5_eco_capture``  ``capture.sdc``       any end that misses the margin: capture
                                         times the functional paths on
                                         ``test_clk``, so its misses can lie on
                                         functional ends
``5_eco``          ``shift.sdc``         the scan-in pins alone: every ``SI`` pin,
                                         and every pin that a ``scan_in`` port
                                         reaches through buffers and inverters
=================  ====================  ==========================================

No round moves a cell that was placed before it, so the clock tree that
every mode shares stays as built. The plan's section "Hold repair in the
test modes" gives the reasons.

Results of run 9
----------------

The functional round found setup +17.6 ps and hold +6.2 ps on the extracted
wires, above its margins, and changed nothing. The capture round found hold
at -46.3 ps, added 189 hold cells and routed them clean, and left capture
hold at +7.4 ps. The shift round then found 0 of the 5,551 scan-in pins
under the 3 ps hold margin, and added nothing.

Functional timing before and after the test-mode rounds (``func.sdc``):

===========================  ==========  ==========  =========
Database                     WNS SS      TNS SS      Hold FF
                             (ps)        (ps)        (ps)
===========================  ==========  ==========  =========
``5_eco_flow`` (func round)  +17.6       0.0         +16.9
``5_eco`` (all rounds)       +17.6       0.0         +16.9
===========================  ==========  ==========  =========

The test-mode rounds changed the functional WNS by 0.0 ps.

Every mode on the final ECO database, in the flow's own timing:

=======  ========  ========  =======  =======  ====================================================
Mode     Setup SS  Setup FF  Hold SS  Hold FF  Worst hold end
         (ps)      (ps)      (ps)     (ps)
=======  ========  ========  =======  =======  ====================================================
func     +17.6     +334.8    +51.5    +16.9    ``u_issue.u_dispatch.port_payload[124]$_DFF_P_/SI``
shift    +1012.4   +1062.8   +49.9    +0.8     ``u_control.u_regport.access_wdata[4]$_DFF_P_/D``
capture  +1012.4   +1062.8   +51.5    +7.4     ``u_control.u_regport.access_wdata[4]$_DFF_P_/D``
=======  ========  ========  =======  =======  ====================================================

The sign-off figures of the same layout are in the record "Closure run".

Ends behind test-mode hold cells
--------------------------------

All 189 cells of the test-mode rounds are the capture round's, and they
stand on 50 ends, all functional inputs of the register-port registers:
16 ``access_addr``, 32 ``access_wdata``, ``access_write`` and ``request``
of ``u_control.u_regport``. These registers are clocked by ``reg_clk`` in
func, and from ``test_clk`` in the test modes, when they arrive later than
the registers that feed them (see the record "Clock tree of the final
layout"). Their functional setup slack at SS was 4,652.0 ps or more after
the functional round and is 4,516.3 ps or more after all rounds; the most
that one of them lost is 149.3 ps, at ``access_wdata[24]`` (now 4,517.1 ps).
None of them is near the functional WNS. The report lists every end with
its cell count and both slacks.

The same cells meet these ends' hold in shift as well, which is why the
shift round found no scan-in pin to pad: in shift the worst hold is
+0.8 ps at ``access_wdata[4]``, a functional input that the shift round
may not pad.

Hold buffers of the clock-tree stage
------------------------------------

The clock-tree stage repairs hold under the flow's constraints, in which
``test_mode`` and ``scan_en`` are free, so it times the paths from the
ports, the scan-in pins and the scan enable in one pass with the functional
ones. It left 3,376 hold buffers on 779 ends: 69 scan-in pins, 95 scan
enable pins, 14 logic pins and 601 functional ends. The report times each
functional end at FF in func without the early delay of its buffers: 525
of the 615 functional and logic ends would then miss functional hold, so
their buffers are needed in func. The other 90 carry 378 buffers, and the
worst functional setup slack at SS among them is +302.9 ps, so none of them
sets the functional WNS. Most of them are register-port inputs again (32
``access_wdata``, 21 ``reg_rdata``, 16 ``access_addr``).

Outcome
-------

Shift hold closes on the scan-in pins alone, and no functional setup is
lost: the test-mode rounds leave the functional WNS at +17.6 ps, and every
end that carries a hold cell for a test mode has more than 4.5 ns of
functional setup slack. The row ``shift-hold-scan-only`` is therefore
closed. On layout D (the flow at commit 844630a, with the rounds of commit
2b56c4b) the same rounds left the functional WNS at +42.1 ps.

What was not run
----------------

The clock-tree stage's buffers were not removed to measure the functional
WNS without them; the bound above comes from each end's slack with them in
place. Whether a hold cell in front of a functional end could be taken off
once another meets the same path was not tried.
