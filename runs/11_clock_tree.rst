Clock tree of the final layout
==============================

This record gives the clock trees of the final layout, run 9: the routed
layout that the flow made at commit 582fab0 (``make layout`` in
``build/flow``). The figures come from the clock report stage
(``make clock-report``, part of ``make layout``), which extracts the routed
database with the PDK's rules, as the hand-off views do, and times each
corner in a session of its own. It times ``clk`` and ``reg_clk`` with the
functional constraints, then ``test_clk`` and the scan groups with the shift
constraints on the same parasitics. The two sessions took 6 s each and
wrote ``reports/clock_slow.rpt`` and ``reports/clock_fast.rpt`` in the flow's
build folder.

An insertion delay is the clock arrival at a pin, midway between the early
and late arrival, less the edge that starts the clock at its port. A group
clock of shift is generated from ``test_clk``, so its insertion counts from
the ``test_clk`` edge. Skew is the spread of the insertion delays (largest
less smallest) over the pins named. It is not the pairwise skew with
reconvergence that the timer's skew report gives.

Clocks
------

Slow corner (SS):

========  =====  =========================  ===============================  =========
Clock     Mode   Sinks                      Insertion min / mean / max (ps)  Skew (ps)
========  =====  =========================  ===============================  =========
clk       func   5,466 register clock pins  398.1 / 408.7 / 433.7            35.6
clk       func   24 macro clock pins        294.0 / 298.7 / 303.0            9.1
reg_clk   func   87 register clock pins     396.9 / 397.9 / 398.6            1.6
test_clk  shift  5,553 register clock pins  429.2 / 441.7 / 563.0            133.8
========  =====  =========================  ===============================  =========

Fast corner (FF):

========  =====  =========================  ===============================  =========
Clock     Mode   Sinks                      Insertion min / mean / max (ps)  Skew (ps)
========  =====  =========================  ===============================  =========
clk       func   5,466 register clock pins  217.9 / 228.6 / 247.9            30.1
clk       func   24 macro clock pins        165.2 / 169.0 / 173.8            8.6
reg_clk   func   87 register clock pins     221.7 / 222.3 / 222.6            1.0
test_clk  shift  5,553 register clock pins  243.1 / 254.9 / 326.8            83.7
========  =====  =========================  ===============================  =========

In shift, 2 registers (the phase counter ``u_clock.phase``) hang on
``test_clk`` itself and the rest on the group clocks. No macro pin is
clocked in shift, because the macro gate is closed.

Scan groups in shift
--------------------

======================  =====  ============================  ===========================
Group                   Flops  Slow: min / mean / max,       Fast: min / mean / max,
                               skew (ps)                     skew (ps)
======================  =====  ============================  ===========================
0                       1,485  439.1 / 451.0 / 563.0, 123.9  252.7 / 262.7 / 326.8, 74.1
0 on ``shift_clk0``     1,398  439.1 / 444.1 / 464.9, 25.7   252.7 / 258.7 / 273.1, 20.5
0 on ``shift_clk_reg``  87     561.4 / 562.4 / 563.0, 1.6    325.8 / 326.4 / 326.8, 1.0
1                       1,445  434.9 / 437.3 / 442.9, 8.0    247.7 / 250.2 / 255.3, 7.6
2                       1,301  433.9 / 436.9 / 439.4, 5.5    248.2 / 251.6 / 255.5, 7.2
3                       1,320  435.2 / 440.8 / 458.6, 23.4   249.3 / 254.6 / 271.5, 22.2
======================  =====  ============================  ===========================

The spread of group 0, and so of ``test_clk``, comes from the 87
register-port registers, which arrive 118 ps (slow) and 68 ps (fast) after
the mean of the rest of the group. The register-port root is delayed by a
chain of buffers between its multiplexer and its gate, so that ``reg_clk``
meets the core mean in func. In shift, ``test_clk`` reaches that
multiplexer through buffer stages of its own tree, and the delay chain then
adds to it. On layout D (commit 844630a), the early arrivals at the slow
corner on the way to one register-port flop
(``u_control.u_regport.access_addr[11]``) were:

===================================  ===================  ====================
Point                                ``reg_clk`` in func  ``test_clk`` in shift
                                     (ps)                 (ps)
===================================  ===================  ====================
Multiplexer input                    65.8                 232.9
Multiplexer output                   107.0                270.8
Gate output, after the delay chain   315.7                479.4
Register clock pin                   381.9                545.6
===================================  ===================  ====================

These points were not traced again on the final layout. Both clocks pulse
on the same ``test_clk`` edge, so a chain link from a group-0 flop into a
register-port flop must hold for this lag. Hold is timed by the ECO rounds
and the sign-off run, not by this report.

Macro clock lead
----------------

The plan's target is a lead of 50 ps over the registers' mean arrival of
``clk``, within 15 ps. The clock tree sets it on the corner with the smaller
lead.

======  ==============  =================  ============  ==========================
Corner  Registers'      Lead of the 24     Mean lead     Pins within 35 to 65 ps
        mean (ps)       pins (ps)          (ps)
======  ==============  =================  ============  ==========================
slow    408.7           105.6 to 114.7     110.0         0
fast    228.6           54.8 to 63.4       59.6          24
======  ==============  =================  ============  ==========================

The fast corner meets the target at every pin. The slow corner is more than
twice the target, because the macro tree is the shorter one and its lead
grows with cell delay. The lead is a plan target; the sign-off timing of
the macro paths at the slow corner is met with it (run 9).

Port registers
--------------

The port registers are those one register deep from the ports of each
group, capturing behind an input and launching behind an output. Their
arrival is compared with the mean of ``clk`` over every register.

==========================  =======  =====  ===========================  ========================
Port group                  Clock    Regs   Slow: skew, range from       Fast: skew, range from
                                            core mean, mean (ps)         core mean, mean (ps)
==========================  =======  =====  ===========================  ========================
dispatch                    clk      379    4.7, -5.4 to -0.7, -3.2      5.9, -5.5 to 0.4, -2.8
load return                 clk      152    8.8, -4.0 to 4.8, -0.3       8.7, -3.8 to 4.9, -0.3
results and completion      clk      328    22.8, -4.0 to 18.8, +3.9     22.2, -4.4 to 17.7, +4.1
register port               reg_clk  83     1.6, -11.7 to -10.1, -10.8   1.0, -6.9 to -5.9, -6.3
==========================  =======  =====  ===========================  ========================

Every port register lies within 18.8 ps of the core mean. The 12 reserved
bits of ``disp_uop`` and the 8 constant bits of ``res_tag`` reach no
register, and the report lists them.

Checks and what was not run
---------------------------

A line that cannot be computed stops the stage, and the report is written
only whole. With one flop of the chain file renamed, the stage failed at
the slow corner and wrote no report (run on layout D)::

    clock report: no clock pin on chain flop u_nowhere.u_regport.access_addr\[11\]$_DFF_P_

Both modes are timed in the one session of each corner. On layout D, the
shift arrivals of a queue flop and a register-port flop were the same as in
a session that read the shift constraints alone. Capture mode, in which
``test_clk`` clocks every register and macro, is not reported. The figures
were not compared figure by figure with the sign-off clock check, which
judges port skew on its own.
