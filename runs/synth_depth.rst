Queue depth trial synthesis
===========================

The queue depth was chosen by synthesizing the complete RTL at depths 32, 30
and 28 and comparing the cell counts with the specification's estimate of
48,000 standard cells. Each run used the synthesis script with a depth
override on its command line, the flow constraints, the slow corner of all
three thresholds and the same settings as the main build::

    make synth SYNTH_DEPTH=30 SYNTH_DIR=build/synth/depth30

Results
-------

All counts are standard cells, without the twelve macros. Buffers and
inverters are counted apart from the other logic, because every flop has
only a QN output and registers keep their own polarity, which costs about
one inverter per flop. The slack is that of the synthesis estimate of the
layout at 1111 ps, with 33 ps of setup uncertainty and the 5% derate.

======================  ========  ========  ========
Figure                  DEPTH 32  DEPTH 30  DEPTH 28
======================  ========  ========  ========
Standard cells          51,186    46,790    45,486
Logic cells             36,388    33,266    32,511
Flops                   5,650     5,553     5,457
Buffers and inverters   9,140     7,963     7,510
Clock gates             8         8         8
Cell area (um2)         6,700     6,284     6,142
SLVT share              10.0%     7.9%      9.6%
Estimated worst slack   2 ps      2 ps      3 ps
Off 48,000              +6.6%     -2.5%     -5.2%
======================  ========  ========  ========

Depth 30 comes nearest the estimate, 2.5% under it. From 28 to 30 each entry
costs about 650 cells, but from 30 to 32 about 2,200, since at 32 the wakeup
and select loop is the hardest and synthesis spends area and buffers on it.
At depth 30 the flops (5,550 against the plan's 6,400) and the cell area
(6,280 um2 against 6,500) both stay under the plan.

Loops
-----

By the estimate all three depths meet the clock with 2 to 3 ps to spare,
which is expected, since synthesis trades all spare time for area. At depth
30 the latest paths run from the dispatch port registers into the queue's
insertion and ready lookup, and the ALU and bypass loop follows::

    Path from u_issue.u_dispatch.port_header[6]$_DFF_P_/QN
           to u_issue.u_queue.take_old[47]$_SDFF_PP0_/D:
      starts at 37.778, arrives at 1068.078, is needed at 1070.281, slack 2.204
    Path from u_execute.g_cluster[0].u_cluster.g_lane[0].u_lane.keep_b$_DFF_P_/QN
           to u_execute.g_cluster[0].u_cluster.g_lane[0].u_lane.result_data[0]$_DFFE_PP_/D:
      starts at 25.133, arrives at 1063.632, is needed at 1067.543, slack 3.911

The report of each loop by ideal clocks and wires by fan-out alone leaves
nets of 40 and more loads unbuffered, so the wakeup loop reads worse there
than by the estimate:

=====  ==========================================  =============================
Depth  Wakeup and select loop, ideal clock         ALU loop, ideal clock
=====  ==========================================  =============================
32     ``entry_state`` to ``entry_ready2``,        arrives 1033 ps, +26 ps
       arrives 1102 ps, -54 ps
30     ``entry_info`` to ``entry_delay2``,         arrives 1014 ps, +45 ps
       arrives 1053 ps, -4 ps
28     ``entry_ready1`` to ``entry_ready2``,       arrives 1030 ps, +18 ps
       arrives 1072 ps, -24 ps
=====  ==========================================  =============================

At depth 30 the wakeup path passes 23 gates behind the flop, 12 of them
SLVT. Placed timing at the slow corner decides whether the loop closes.

Not checked
-----------

These trial netlists were neither placed nor checked for equivalence. The
netlist of the main build is proved equal to the RTL by the equivalence
target.
