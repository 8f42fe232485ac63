Hand-off views
==============

The hand-off views were first written for the run-7 layout, when the view
scripts were reworked, and then for the final layout, run 9. This record
gives both.

Views of run 7
--------------

This run wrote the hand-off views of the run-7 layout with the view
scripts at commit 5b748fa, from a copy of the run-7 final database, DEF,
netlist, GDS and chain file. ``make views`` took 34 s on 4 threads: the
abstract and scan definition in one session, each corner's model and
parasitics in a session of its own, then the abstract check, the port
timing flat and through each model, and the integration tables.

Abstract
~~~~~~~~

The earlier view script wrote the abstract with one obstruction a shape.
Between the bands M7 then showed only the block's straps and wires, so the
top level could have routed over the datapath. The writer also merges the
M9 supply straps into one obstruction that covers the supply pins. The
abstract now has one full-height M7 obstruction over each stretch between
the bands and no M9 obstruction. The new check reads the abstract against
the DEF and fails the earlier one::

    lef: ERROR M7 between the bands is open from 10.224 to 35.282 um
    lef: ERROR M7 between the bands is open from 54.294 to 121.682 um
    lef: ERROR M7 between the bands is open from 140.694 to 165.752 um
    lef: FAILED, 3 errors

On its bad case (the first band closed and ``VSS`` moved to M8) it fails
with both errors, and on the new abstract it passes: 995 signal pins on
their layout layers at the die edge, 29 ``VDD`` and 29 ``VSS`` shapes on
M9, no obstruction over the four bands.

Scan definition
~~~~~~~~~~~~~~~

The chains traced in the database equal the chain file. The phase counter
(``u_clock.phase[1:0]``) was found as the only register in the fan-in of the
root gates' enables, and stepping it through its next-state logic opens
group ``g`` on edges ``4k+g``. Group 0 hangs on its group gate (1,398 flops)
and the register-port gate (87), the other groups on their own gate. Chains
0, 4, 8 and 12 to 15 pass their bit through upright, the others inverted.

Models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each model was read into the router's timer inside a top that wires every
port straight to the model, and timed with ``koshi_iex.sdc``. The routed
database with the shipped parasitics was timed with the same file. Both
count port delays from the clock edge at the block's pin, because the model
has no registers for a mean arrival, so the slacks lie below the sign-off's
by the mean clock arrival (402 ps at the slow corner). The tolerance is
3 ps on the setup and the hold slack of every port, under half the hold
uncertainty of 8 ps.

=========  ======================  ===============  ===============  ==========
Corner     Ports                   Setup (ps),      Hold (ps),       Largest
                                   flat / model     flat / model     difference
=========  ======================  ===============  ===============  ==========
slow       dispatch                -154.05 /        -281.79 /        0.86
                                   -154.92          -281.79
slow       load return             613.81 / 613.81  -296.74 /        0.01
                                                    -296.74
slow       results and completion  -271.07 /        474.97 / 474.79  1.12
                                   -271.61
slow       register port           4307.84 /        -146.71 /        0.74
                                   4307.28          -146.71
fast       dispatch                233.02 / 232.45  -172.60 /        0.57
                                                    -172.60
fast       load return             599.09 / 599.09  -177.56 /        0.01
                                                    -177.56
fast       results and completion  123.28 / 122.83  265.17 / 265.04  0.68
fast       register port           4622.65 /        -104.50 /        0.47
                                   4622.31          -104.50
=========  ======================  ===============  ===============  ==========

No port's path starts or ends at a macro, so none of these figures rests
on the typical-only macro view. The minimum period of ``clk`` in the slow
model, 1,081 ps, comes from internal paths through the macros and is an
estimate. The run-7 models, read the same way, give the same differences.
A copy of the slow model with every setup table moved by 20 ps
failed the comparison as it should::

    models: ERROR slow: dispatch differs by 20.0 ps at setup of disp_valid[0], over the 3.0 ps tolerance
    models: FAILED, 3 errors

Parasitics
~~~~~~~~~~

The shipped parasitics are the flow's extraction with the PDK's rules,
which the sign-off command reads as well, because the models are written
from that extraction in the same session. Giving the via cuts the PDK's
resistance on top, as the sign-off extraction does, left the file byte for
byte the same, so it was dropped. The rules have one process corner, and
the slow and fast files differ only in node numbering and rounding.

========================  ============================  ======================
Item                      Earlier view scripts          Scripts at 5b748fa
========================  ============================  ======================
Folder                    ``build/flow/views``          ``build/views``
                                                        (``VIEWS_DIR``)
M7 between the bands      817 shapes, three stretches   three full-height
                          open                          obstructions
M9 obstructions           30, over the supply pins      none
Scan hand-off             chain file                    traced definition,
                                                        edges and root gates
Model against flat        not compared (1.12 ps at      1.12 ps at most
                          most when compared now)
Parasitics                flow extraction               the same file
========================  ============================  ======================

Not checked
~~~~~~~~~~~

The models were read back only by the timer that wrote them. OpenSTA
read the slow model with the same slack on the ports that were looked at,
but it cannot serve as the flat reference, since it leaves registers behind
a clock gate with its enable held at 1 unclocked. The abstract was not
tried in a top-level route, and only the functional mode has a model. The
GDS is copied as the finish stage wrote it, and DRC and LVS stay with the
sign-off run. The band and bump figures of these views are those of run 7,
which the grid rework changed.

Views of the final layout
-------------------------

``make views`` wrote the views of run 9, the layout that the flow made at
commit 582fab0, into ``build/views`` in the same make run as the layout,
after the floorplan IR stage. The abstract and the scan definition took a
session of 5 s, and each corner's model and parasitics a session of 7 s.
The view scripts are unchanged since run 7.

Abstract
~~~~~~~~

The grid rework moved the M7 bands beside the macro columns, so the
abstract now leaves six bands of 9.92 um open and has seven full-height M7
obstructions between and beside them. The check against the DEF passed::

    lef: build/views/koshi_iex.lef, 176.256 x 111.24 um, 997 pins
    lef: 995 signal pins checked against the layout
    lef: VDD has 29 shapes on M9
    lef: VSS has 29 shapes on M9
    lef: M7 band 9.724 to 19.644 um, 0 obstructions over it
    lef: M7 band 30.188 to 40.108 um, 0 obstructions over it
    lef: M7 band 49.468 to 59.388 um, 0 obstructions over it
    lef: M7 band 116.588 to 126.508 um, 0 obstructions over it
    lef: M7 band 135.868 to 145.788 um, 0 obstructions over it
    lef: M7 band 156.332 to 166.252 um, 0 obstructions over it
    lef: passed

Scan definition
~~~~~~~~~~~~~~~

The chains traced in the routed database equal the chain file. The phase
counter (``u_clock.phase[1:0]``) again opens group ``g`` on edges ``4k+g``,
and the groups hang on the same gates with the same flops as in run 7
(1,485, 1,445, 1,301 and 1,320). The longest chain is still 372 bits.
Chains 0, 7, 8 and 12 to 15 pass their bit through upright and the others
invert it, where run 7 had chain 4 upright in place of chain 7. The
project's scan check shifted random patterns through every chain of the
final netlist with no mismatch.

Models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The models were compared as in run 7, with ``koshi_iex.sdc`` at both
corners and a tolerance of 3 ps on the setup and the hold slack of every
port. Every port lies within 1.16 ps. The slacks lie below the sign-off's by
the mean clock arrival, which the sign-off run of run 9 read as 404 ps for
``clk`` at the slow corner.

======  ======================  =======================  ======================  ==========  ==================
Corner  Ports                   Setup (ps),              Hold (ps),              Largest     At port
                                flat / model             flat / model            difference
                                                                                 (ps)
======  ======================  =======================  ======================  ==========  ==================
slow    dispatch                -140.70 / -141.52        -269.30 / -269.30       0.82        ``disp_credit[1]``
slow    load return             585.99 / 585.99          -265.34 / -265.34       0.01        ``ld_data[93]``
slow    results and completion  -274.70 / -275.34        473.16 / 472.80         1.16        ``res_data[174]``
slow    register port           4281.39 / 4281.17        -174.12 / -174.12       0.81        ``reg_rdata[27]``
fast    dispatch                235.67 / 235.12          -167.94 / -167.94       0.55        ``disp_credit[1]``
fast    load return             582.54 / 582.54          -168.63 / -168.63       0.01        ``ld_data[73]``
fast    results and completion  119.12 / 118.74          256.33 / 256.14         0.71        ``res_tag[29]``
fast    register port           4613.63 / 4613.45        -111.87 / -111.87       0.51        ``reg_rdata[6]``
======  ======================  =======================  ======================  ==========  ==================

What rests on the typical-only macro view
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The comparison marks a port group as an estimate when a path of one of its
ports starts or ends at a macro. No group is marked at either corner, so no
port arc of the models rests on the macro view. The minimum period of
``clk`` in the models, 1,093 ps at the slow corner and 684 ps at the fast
corner, is set by internal paths through the macros and is an estimate, as
are the macro power and the static IR figures that the integration notes
give with the views.

Integration tables
~~~~~~~~~~~~~~~~~~

``make views`` wrote the port, band and clock-arrival tables but no bump
table. The make variable that passes the bump files to the table script is
expanded when make reads the flow, and in this make run the floorplan IR
stage wrote those files only later. The make run before it had stopped at
the ECO hold report, ahead of that stage. The bump table of the integration
notes was therefore made by running the table script by hand on the IR
stage's bump files of run 9, and its other tables are the same, line for
line, as those that ``make views`` wrote. The flow now builds the tables
after the IR stage and always passes the bump files (commit bc80514),
and ``make views`` then wrote the bump table as well, equal to the one made
by hand.

===========================  ==========================  ============================
Item                         Run-7 views                 Run-9 views
===========================  ==========================  ============================
M7 bands                     four, 10.224 to 19.012 um,  six of 9.920 um,
                             58.752 um in all            59.520 um in all
M7 obstructions              three, full height          seven, full height
Signal pins checked          995                         995
Bumps in the tables          eight, two rows             twelve, three rows (by hand)
Model against flat           1.12 ps at most             1.16 ps at most
Slow ``clk`` minimum period  1,081 ps                    1,093 ps
Upright chains               0, 4, 8, 12 to 15           0, 7, 8, 12 to 15
===========================  ==========================  ============================

Not checked
~~~~~~~~~~~

The bad cases of the abstract check and of the model comparison were not
run again on the views of run 9. The models were again read back only by
the timer that wrote them, the abstract was not tried in a top-level route,
and only the functional mode has a model. DRC and LVS of the GDS passed in
the sign-off run of run 9, DRC on 44 of the die's 216 windows and LVS by
tracing the metal to the cells' pins, since the PDK has no LVS deck.
