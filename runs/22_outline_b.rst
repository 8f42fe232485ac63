=========
Outline B
=========

Outline B lays release 1.4's netlist out in a die of 156.384 by 125.280 um,
1.25 to 1 at outline A's area, for a core floorplan that gives the block less
width. The plan's section "Floorplan" gives the floorplan and its reasons.
Both outlines come from one synthesis and one set of stage scripts, and each
outline's own settings lie in ``flow/outlines``. Outline A's layout is run 27,
unchanged, and was signed off again under the renewed limits (2.0 mW added
per macro).

Layouts
-------

Run 28 was the first layout of outline B, with the flow of the work tree
before commit 24e79bd. It placed the west edge's upper pins 14.04 um higher
than outline A, the height that outline B adds. Timing was better than
expected: +4.4 ps on placement wires, +30.8 ps after the tree, +11.1 ps on
the global routes after repair, and +39.3 ps setup with +5.1 ps hold after
detailed routing. The router left 35 violations, all
``RightWayOnGridOnly`` on M4 and M6 at the moved pins, because 14.04 um is
not a multiple of the tracks' pitch (0.048 um on M4 and 0.064 um on M6). The
run was stopped in the ECO stage.

::

    violation type: RightWayOnGridOnly
        srcs: net:test_clk
        bbox = (0.0000, 114.2640) - (0.0830, 114.2960) on Layer M6
    [WARNING DRT-9910] 35 violations are left after 11 rounds; this layout does not close.

Run 29 moves those pins by 14.016 um, 73 times the common pitch of
0.192 um, and is the final layout of outline B (flow at commit 24e79bd).
The new pin places changed the placement, which read -28.8 ps (TNS
-429 ps) on placement wires. The tree stage closed it to +19.4 ps. The first
global routes read -201.7 ps, and three rounds of repair on the global
routes brought them to +3.5 ps with no overflow. Detailed routing ended
with no violation at +23.6 ps setup, and the ECO stage mended six hold ends
(-7.1 to +10.0 ps). The sign-off run reads +29.3 ps setup and +10.1 ps hold.
Every target of the clock report (9 of 9 at each corner) and of the target
check (87 of 87) is met. A second build of the same commit gave the same
final DEF.

.. list-table::
   :header-rows: 1

   * - Stage, setup at SS (ps)
     - Outline A, run 27
     - Outline B, run 28
     - Outline B, run 29
   * - Placement
     - -7.9
     - +4.4
     - -28.8
   * - Clock tree
     - +27.4
     - +30.8
     - +19.4
   * - First global routes
     - -295.8
     - \-
     - -201.7
   * - Global routes after repair
     - +18.5
     - +11.1
     - +3.5
   * - Detailed route
     - +47.8
     - +39.3
     - +23.6
   * - Overflow of the first global routes (tracks)
     - 38,668
     - \-
     - 33,978
   * - Router violations
     - 0
     - 35
     - 0

No second attempt was needed: every target of outline B is met on run 29.
The worst path of outline B is the counters' increment chain, whose 24
cells set it (+23.6 ps in the flow, against +47.8 ps in outline A, where
the repair had put more of that chain into SLVT). It is a logic path, not a
wire path, and SLVT stays at 9.6% of the cells against 28%, so the next step
if it were needed would be a repair aimed at the goal rather than at zero.

Both outlines side by side
--------------------------

Sign-off figures come from each outline's whole sign-off run under the
renewed limits (outline A from 22:22 UTC and outline B from 22:48 UTC,
``runs/excerpts/signoff_release_1_5_work_tree.txt``). Slack by class comes
from ``make path-classes`` on each routed layout and its own extraction,
which reads within a few ps of the sign-off, and so do the rows marked
"Classes" (the sign-off gives hold +9.1 and +10.1 ps at FF, and func
setup at FF +281.9 and +264.1 ps). Clock figures are the flow's
clock report on the routed tree, area and hold cells the target check, and
SLVT and shift drop the own checks.

======================================  =====================  =====================
Figure                                  Outline A (run 27)     Outline B (run 29)
======================================  =====================  =====================
Die                                     176.256 x 111.240 um   156.384 x 125.280 um
Die area, aspect                        19,606.7 um2, 1.584    19,591.8 um2, 1.248
Sign-off setup at SS, every mode        +52.7 ps               +29.3 ps
Sign-off hold, every mode, SS and FF    +9.1 ps                +10.1 ps
Wakeup and select loop                  +50.9 ps               +26.6 ps
Adder and bypass loop                   +56.8 ps               +43.9 ps
Cross-cluster bus                       +266.6 ps              +300.9 ps
Macro read (estimate)                   +80.2 ps               +64.8 ps
Macro write and address (estimate)      +115.1 ps              +113.9 ps
Dispatch (ports)                        +222.7 ps              +201.8 ps
Load return (ports)                     +140.2 ps              +94.7 ps
Results and completion (ports)          +76.6 ps               +90.4 ps
Control, counters and BIST              +47.8 ps               +23.6 ps
Register port                           +286.3 ps              +220.2 ps
Classes: setup at FF, func              +260.4 ps              +263.5 ps
Classes: test-mode setup, SS / FF       +875.2 / +940.0 ps     +865.9 / +937.9 ps
Classes: hold at SS, every mode         +22.6 ps each          +25.1 ps each
Classes: hold at FF, func, shift, capt  +9.4, +9.4, +9.4 ps    +10.8, +10.5, +10.8 ps
Power in the four-issue window          121.55 mW              121.18 mW
Macros (Liberty and 2.0 mW each)        92.15 mW               92.15 mW
Standard cells                          29.40 mW               29.03 mW
Clock network                           4.40 mW                4.26 mW
Leakage                                 1.69 mW                1.63 mW
Static drop, VDD / VSS                  2.250 / 1.902%         2.148 / 1.897%
Floorplan IR at 151.9 mW (limit 3%)     2.85%                  2.69%
Shift drop, power, switching            0.185%, 5.92 mW,       0.184%, 5.79 mW,
                                        13.78%                 13.78%
SLVT share of the final netlist         15.66%                 9.60%
Standard-cell area                      7,704.76 um2           7,672.27 um2 (-0.42%)
Hold-fix cells                          995                    895
Register insertion, SS / FF             313.8 / 192.4 ps       301.2 / 184.0 ps
Largest scan group skew, shift, SS      10.6 ps                10.9 ps
Port registers, shift / func, SS        2.9 / 1.8 ps           3.2 / 15.0 ps
Port registers, shift / func, FF        2.3 / 10.7 ps          1.1 / 2.9 ps
Macro clock lead, SS                    41.8 to 48.8 ps        41.6 to 62.6 ps
Macro clock lead, FF                    25.3 to 30.0 ps        21.0 to 38.5 ps
Spares                                  994 in 71 islands,     1,050 in 75 islands,
                                        1.65%, 18.54 um        1.74%, 18.17 um
Wire length                             716,316 um             710,179 um
M7 bands                                918 bus tracks,        918 bus tracks,
                                        33.8% of the width     38.1% of the width
======================================  =====================  =====================

The plan for outline B (release notes, section "Path classes expected in
outline B") expected the loops and the counters to lose 5 to 25 ps. The
wakeup loop lost 24.3 ps, at the edge of that range, and the counters 24.2
ps, more than expected. The macro reads lost 15.4 ps and the load return
45.5 ps, where the plan expected no more than 10, since the load data now
crosses a narrower queue to a taller datapath. The cross-cluster bus and
the result ports gained. Every class keeps at least +23.6 ps in the flow and
the sign-off reads +29.3 ps, so none needed its planned fix.

Power is 0.3% under outline A's: the standard cells draw 0.37 mW less, of
which 0.14 mW is the clock network and 0.06 mW leakage (fewer SLVT cells),
so the goal of 125.2 mW holds with room. The drop is lower on both rails.
The worst points of both outlines lie at the middle macros of the outer
columns, which in outline B stand under the outer bump columns. The macro clock lead fits the window
at both corners, but its highest pin at SS (62.6 ps on the south-east side)
lies 2.4 ps under the window's top, where outline A kept 16.2 ps. No side
took a trim, because the tree used outline A's routed rises, which
underestimate outline B's on the south-east side by 5 ps. The outline file
notes outline B's own rises in a comment. Its settings still hold outline
A's, so a later layout of outline B must set them first.

Checks of the final layout
--------------------------

The own checks passed 7 of 7 on outline B (scan shift through all 16
chains with no mismatch, with routed delays at both corners with no
violation, the four-state reset and shift entry, the shift drop of 0.184%
at 13.78% switching, SLVT 9.60%, BIST on the netlist and with routed
delays). ``make macro-activity`` found every macro read, written and
clocked in every cycle of the window in both outlines' sign-off runs. The
pin list check holds outline B's abstract to ``signoff/koshi_iex_b_pins.txt``
and the pin order check finds every edge in outline A's order (393 north,
482 south and 120 west pins). ``make handoff`` wrote outline B's views as
``koshi_iex_b`` and found all 14 equal to the signed-off views but for the
name, and ``make OUTLINE=b handoff-fault`` saw the compare fail on a
changed timing value and on a moved wire. ``make OUTLINE=b
eco-trial-edits`` wrote outline B's trial edit lists from its own spares
(island 6, beside a write-back register of lane 2), and ``make OUTLINE=b
eco-faults`` passed: each of the ECO stage's five stops failed on its bad
input, the pair of inverters was proved equal to the RTL and the single
inverter was not. The floorplan IR stage (2.69% at 151.9 mW) and the target
check's outline and band targets were seen failing on bad settings, and the
census, pin list and pin order checks on their bad inputs (``make
OUTLINE=b census-faults``, 5 of 5).

Pictures
--------

``outline_b.png`` is the routed layout of run 29 (``make OUTLINE=b
final-picture``), and ``ir/run29_*.png`` are its functional and shift drop
maps from ``make OUTLINE=b ir-reports``.
