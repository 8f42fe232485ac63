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

The first trial, on an issue unit that was still being written, gave 51,186,
46,790 and 45,486 cells at depths 32, 30 and 28. The trial was repeated on
the complete RTL (the commit that sets the depth), and those figures decide.
All counts are standard cells without the twelve macros. Buffers and
inverters are counted apart from the other logic, because every flop has
only a QN output and registers keep their own polarity, which costs about
one inverter per flop. The area includes the macros. The slack is by ideal
clocks and wires by fan-out alone, before any repair, so nets of 40 and more
loads are unbuffered and the figure reads far worse than placed timing.

======================  ========  ========  ========
Figure                  DEPTH 32  DEPTH 30  DEPTH 28
======================  ========  ========  ========
Standard cells          51,618    47,926    47,052
Logic cells             36,986    34,536    33,680
Flops                   5,650     5,553     5,457
Buffers and inverters   8,974     7,829     7,907
Clock gates             8         8         8
Area with macros (um2)  9,498     9,112     9,025
SLVT share              8.3%      6.9%      7.2%
Worst slack, unbuffered -204 ps   -231 ps   -89 ps
ALU loop, unbuffered    +8 ps     -22 ps    -19 ps
Off 48,000              +7.5%     -0.2%     -2.0%
======================  ========  ========  ========

Depth 30 comes nearest the estimate, 0.2% under it, and is the RTL default
(``DEPTH_DEFAULT`` in the package). The credit loop needs at least 28
entries, so 30 leaves two entries for one more rename stage. From 28 to 30
each entry costs about 440 cells, and from 30 to 32 about 1,850, since at 32
the wakeup and select loop is the hardest and synthesis spends area and
buffers on it. At depth 30 the flops (5,553 against the plan's 6,400) stay
under the plan.

The worst unbuffered paths of every depth end in the queue's ready and
delayed bits (the wakeup and select loop). Placed timing at the slow corner,
with repair, decides whether the loop closes (see the runs table).

Not checked
-----------

The trial netlists at depths 28 and 32 were neither placed nor checked for
equivalence. The netlist of the main build is proved equal to the RTL by the
equivalence target.
