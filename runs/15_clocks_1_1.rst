Release 1.1 clocks
==================

This record covers the clock changes of release 1.1: the register-port
clock in the test modes, the macro clock lead at both corners and the block
hold margin. It gives the cause, the change, two trial layouts (runs 10
and 11) and the final layout (run 12), each judged by the flow's clock
report on the routed layout (``make clock-report``, each corner in a
session of its own on parasitics extracted with the PDK's rules). Run 9 is
the final layout of release 1.0. Its macro-path slacks were taken by the
new clock report on the run 9 database.

Cause
-----

Register port in shift. In run 9 the 87 register-port registers arrived
118 ps (SS) and 68 ps (FF) after the rest of scan group 0 in shift, which
made group 0's skew 123.9 ps and left 2.3 ps of shift hold at FF on
``reg_wdata[4]`` into ``access_wdata[4]``. The tree builder balances
``test_clk`` over both roots while it builds the tree. At that point the
register-port branch is shallow, since its balancing delay comes after the
tree, so the builder delayed the port multiplexer's ``test_clk`` inputs: in
run 9 they hung four buffer stages deeper than the core multiplexer's
(``clkbuf_2_0_0`` to ``clkbuf_leaf_1`` of ``test_clk``), and in the
sign-off's worst shift hold path at FF the port multiplexer's output
switched 73 ps after the core multiplexer's. The delay chain that then balanced
``reg_clk`` against the core in func came on top. On the first trial with the
port root moved beside the core root the same happened: before the change
below, ``test_clk`` reached the port multiplexer at 204.9 ps and the core
multiplexer at 113.0 ps (SS, placement wires).

Macro lead. The lead of run 9 was 110.0 ps at SS and 59.6 ps at FF. The
tree set it on the fast corner, and a lead made of LVT cell delay grows
about 1.85 times from FF to SS, so no setting of that tree puts both corners
within 50 +- 15 ps.

Change
------

* The register-port multiplexer and gate stand beside the core multiplexer
  and the group gates. After the tree is built, the port multiplexer's
  ``test_clk`` inputs are hung on the net that drives the core
  multiplexer's, and the buffers left without a load are removed (4 on run
  12). The port root is then balanced with three kinds of delay: after its
  multiplexer (both modes), ahead of it on its ``reg_clk`` inputs (func)
  and ahead of it on its ``test_clk`` inputs (test modes). Each step takes
  the kind that brings the worst of the four gaps (func and test, SS and
  FF) nearest to zero. On run 12 it took 10 steps after the multiplexer and
  2 on the ``test_clk`` inputs.
* The macro branch (root, side and pin buffers, and the macro delays) is
  RVT, and the registers are delayed behind the core multiplexer by SLVT
  buffers. The stage chooses the numbers of both by a search over the
  per-step changes seen at each corner. It aims 25 ps (SS) and 20 ps (FF)
  below the 50 ps target, because on run 10 the routed lead came out
  24.7 ps and 20.1 ps above the estimate on placement wires.
* The routed ECO aims 8 ps of hold in place of 3 ps: 6 ps of block margin
  for chip-level timing, and 2 ps for the difference between the ECO's
  timing and the sign-off's.
* The clock report now gives the register-port flops against the rest of
  group 0 in shift, and the macro paths' worst slacks.

No RTL changed.

Runs
----

Run 10 had the new port structure and an RVT macro branch, and aimed the
lead at 50 ps on placement wires. Run 11 aimed lower by the rise seen on
run 10. Both were trials without spare cells, from the placement of the
release 1.0 flow. Run 12 is the final layout, at commit eb6f592, with the
spare cells.

=====================================  ===============  ===============  ===============  ===============
Figure (routed, SS / FF, ps)           Run 9            Run 10           Run 11           Run 12
=====================================  ===============  ===============  ===============  ===============
Macro lead at the tree stage           \-               62.9 / 39.8      23.0 / 27.8      20.6 / 25.4
Macro lead, routed                     110.0 / 59.6     87.6 / 59.9      46.4 / 47.6      42.8 / 44.4
Port flops from group 0, shift         +118.3 / +67.7   -8.1 / -9.4      +13.7 / +1.6     -1.3 / -6.0
Port flops from the core mean, func    -10.8 / -6.3     -5.5 / +4.0      +7.4 / +11.7     -2.6 / +2.4
Group 0 skew, shift                    123.9 / 74.1     13.2 / 14.4      20.8 / 13.0      12.9 / 13.7
Largest group skew, shift              123.9 / 74.1     20.8 / 18.8      27.4 / 24.6      14.5 / 13.7
``test_clk`` skew, shift               133.8 / 83.7     25.4 / 24.9      30.6 / 32.0      24.6 / 20.1
``clk`` register mean, func            408.7 / 228.6    427.8 / 243.5    504.1 / 289.8    498.5 / 285.0
=====================================  ===============  ===============  ===============  ===============

Targets: in shift each group's skew within 30 ps and the port flops within
20 ps of group 0's mean; in func the port flops within 20 ps of the core
mean; the macro lead within 35 to 65 ps. Run 12 meets every one at both
corners, and all 24 macro pins lie within the window at both corners
(39.2 to 47.2 ps at SS, 41.3 to 48.4 ps at FF).

What the lead buys
------------------

Worst slacks of the macro paths in func, from the clock report: hold and
setup into the macro inputs (addresses, write enables, write data) and
setup from the macro outputs (read data). They rest on the typical-only
macro view and are estimates.

=============================  ===============  ===============
Path (ps)                      Run 9 (SS / FF)  Run 12 (SS / FF)
=============================  ===============  ===============
Macro lead                     110.0 / 59.6     42.8 / 44.4
Hold into the macros           179.0 / 64.4     113.9 / 52.6
Setup into the macros          143.5 / 533.1    125.1 / 506.0
Setup from the macros          138.7 / 426.8    99.5 / 442.8
=============================  ===============  ===============

The lead pays for the macros' hold at FF, where the margin is smallest
(52.6 ps), and costs the write side its setup at SS, where 125.1 ps is left.
The read side gains it back. A smaller lead would move about its change from
the FF hold to the SS write setup, so both stay clear at any lead in the
window.

Cost
----

The registers' insertion delay rose from 408.7 ps to 498.5 ps at SS, since
nine SLVT delays stand behind the core multiplexer, and the register-port
root carries twelve LVT delays. The macro branch holds 13 BUFx12, 2
BUFx16f and 5 BUFx2, all RVT. The common delays are removed from hold and
setup by clock reconvergence pessimism removal, and the port budgets count
from the mean arrival, so they do not move. The tree stage's hold buffers
went from 3,376 to 3,764. The routed ECO needed no cell on run 12 in any
round (run 9: 189 in the capture round).

Hold
----

The ECO's hold report on run 12 reads func 25.5 ps, shift 12.6 ps and
capture 16.4 ps at FF, and 25.7 ps of functional WNS at SS with and without
the test-mode rounds. The sign-off run of run 12 reads, in ps:

=======  ========  ========  ========  ========
Mode     Setup SS  Setup FF  Hold SS   Hold FF
=======  ========  ========  ========  ========
func     +40.7     +344.3    +62.7     +24.8
shift    +1,009.8  +1,061.2  +46.6     +17.5
capture  +1,009.8  +1,061.2  +45.1     +17.5
=======  ========  ========  ========  ========

Every hold slack keeps the 6 ps block margin beyond the 8 ps uncertainty.
Run 9 read +2.3 ps in shift at FF, at ``reg_wdata[4]``; run 12's worst
shift hold is +17.5 ps, from ``read_hold[14]`` to ``reg_rdata[14]`` inside
the register port. The run record
"Release 1.1" gives the whole sign-off run.

What was not run
----------------

The clock report was not compared figure by figure with the sign-off
command's clock check, which judges port skew on its own and passed on run
11 and run 12. Capture mode is not reported by the clock report; its
``test_clk`` reaches the port registers through the same test-side delays
as in shift. The rise of the routed lead over its estimate was measured on
run 10 alone; runs 11 and 12 came out 22.2 to 23.4 ps (SS) and 19.0 to
19.8 ps (FF) above their estimates.
