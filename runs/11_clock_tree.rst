Clock tree of layout D
======================

This record gives the clock trees of layout D, the routed layout that the
flow made at commit 844630a. The figures come from the clock report stage
(``make clock-report``), which extracts the routed database with the PDK's
rules, as the hand-off views do, and times each corner in a session of its
own. It times ``clk`` and ``reg_clk`` with the functional constraints, then
``test_clk`` and the scan groups with the shift constraints on the same
parasitics. The figures will be refreshed from the run of the final layout.

The stage was run with ``FLOW_BUILD=build/flowD``, and the stages before it
were held with make's ``-o`` on ``6_final.odb`` and ``scan_chains.txt``,
because the flow scripts have changed since layout D was made. The two
sessions took 7 s each on 4 threads and wrote ``reports/clock_slow.rpt`` and
``reports/clock_fast.rpt`` in that folder.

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
clk       func   5,466 register clock pins  409.9 / 419.4 / 434.1            24.2
clk       func   24 macro clock pins        297.4 / 302.1 / 306.7            9.3
reg_clk   func   87 register clock pins     414.1 / 415.7 / 417.4            3.3
test_clk  shift  5,553 register clock pins  438.1 / 449.9 / 592.3            154.2
========  =====  =========================  ===============================  =========

Fast corner (FF):

========  =====  =========================  ===============================  =========
Clock     Mode   Sinks                      Insertion min / mean / max (ps)  Skew (ps)
========  =====  =========================  ===============================  =========
clk       func   5,466 register clock pins  224.4 / 232.6 / 246.3            21.9
clk       func   24 macro clock pins        167.5 / 171.6 / 175.9            8.4
reg_clk   func   87 register clock pins     229.3 / 230.9 / 232.3            3.0
test_clk  shift  5,553 register clock pins  248.0 / 257.5 / 341.1            93.0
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
0                       1,485  445.5 / 459.9 / 592.3, 146.8  256.7 / 266.1 / 341.1, 84.4
0 on ``shift_clk0``     1,398  445.5 / 451.8 / 462.4, 16.8   256.7 / 261.5 / 269.9, 13.2
0 on ``shift_clk_reg``  87     589.0 / 590.6 / 592.3, 3.3    338.1 / 339.6 / 341.1, 3.0
1                       1,445  443.2 / 446.2 / 452.2, 9.0    248.0 / 252.9 / 258.1, 10.1
2                       1,301  441.5 / 446.5 / 455.3, 13.8   248.9 / 253.4 / 258.8, 9.9
3                       1,320  440.0 / 445.8 / 457.1, 17.0   252.3 / 257.1 / 265.6, 13.3
======================  =====  ============================  ===========================

The spread of group 0, and so of ``test_clk``, comes from the 87
register-port registers, which arrive 139 ps (slow) and 78 ps (fast) after
the rest of the group. The register-port root is delayed by a chain of
eleven buffers between its multiplexer and its gate, so that ``reg_clk``
meets the core mean in func. In shift, ``test_clk`` reaches that
multiplexer through eight buffer stages of its own tree, and the delay
chain then adds to it. The early arrivals at the slow corner on the way to
one register-port flop (``u_control.u_regport.access_addr[11]``) are:

===================================  ===================  ====================
Point                                ``reg_clk`` in func  ``test_clk`` in shift
                                     (ps)                 (ps)
===================================  ===================  ====================
Multiplexer input                    65.8                 232.9
Multiplexer output                   107.0                270.8
Gate output, after the delay chain   315.7                479.4
Register clock pin                   381.9                545.6
===================================  ===================  ====================

Both clocks pulse on the same ``test_clk`` edge, so a chain link from a
group-0 flop into a register-port flop must hold for this lag. Hold is
timed by the ECO rounds and the sign-off run, not by this report.

Macro clock lead
----------------

The target is a lead of 50 ps over the registers' mean arrival of ``clk``,
within 15 ps. The clock tree sets it on the corner with the smaller lead,
which it estimated from placement at 44.7 ps (fast) and 97.7 ps (slow).

======  ==============  =================  ============  ==========================
Corner  Registers'      Lead of the 24     Mean lead     Pins within 35 to 65 ps
        mean (ps)       pins (ps)          (ps)
======  ==============  =================  ============  ==========================
slow    419.4           112.7 to 122.0     117.3         0
fast    232.6           56.6 to 65.1       60.9          22 (two at 65.05 and 65.06)
======  ==============  =================  ============  ==========================

With the routed wires the lead is 16 ps above the estimate at the fast
corner and 20 ps above it at the slow one. The fast corner meets the target
but for two pins at its edge. The slow corner is more than twice the
target, because the macro tree is the shorter one and its lead grows with
cell delay.

Port registers
--------------

The port registers are those one register deep from the ports of each
group, capturing behind an input and launching behind an output. Their
arrival is compared with the mean of ``clk`` over every register.

==========================  =======  =====  =========================  ========================
Port group                  Clock    Regs   Slow: skew, range from     Fast: skew, range from
                                            core mean, mean (ps)       core mean, mean (ps)
==========================  =======  =====  =========================  ========================
dispatch                    clk      379    9.4, -4.2 to 5.2, -1.7     6.8, -6.3 to 0.5, -3.9
load return                 clk      152    8.7, -7.2 to 1.6, -3.4     11.1, -5.9 to 5.2, -0.8
results and completion      clk      328    19.3, -6.3 to 13.0, +3.1   16.2, -2.7 to 13.4, +5.3
register port               reg_clk  83     3.3, -5.3 to -1.9, -3.7    3.0, -3.3 to -0.2, -1.8
==========================  =======  =====  =========================  ========================

Every port register lies within 13.4 ps of the core mean. The 12 reserved
bits of ``disp_uop`` and the 8 constant bits of ``res_tag`` reach no
register, and the report lists them.

Checks and what was not run
---------------------------

A line that cannot be computed stops the stage, and the report is written
only whole. With one flop of the chain file renamed, the stage failed at
the slow corner and wrote no report::

    clock report: no clock pin on chain flop u_nowhere.u_regport.access_addr\[11\]$_DFF_P_

Both modes are timed in the one session of each corner. The shift arrivals of a queue
flop and a register-port flop were the same as in a session that read the
shift constraints alone. Capture mode, in which ``test_clk`` clocks every
register and macro, is not reported. The figures were not compared with the
sign-off clock check, and they are of layout D, not of the final layout.
