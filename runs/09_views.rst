Hand-off views
==============

This run wrote the hand-off views of the run-7 layout with the view
scripts at commit 5b748fa, from a copy of the run-7 final database, DEF,
netlist, GDS and chain file. ``make views`` took 34 s on 4 threads: the
abstract and scan definition in one session, each corner's model and
parasitics in a session of its own, then the abstract check, the port
timing flat and through each model, and the integration tables.

Abstract
--------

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
---------------

The chains traced in the database equal the chain file. The phase counter
(``u_clock.phase[1:0]``) was found as the only register in the fan-in of the
root gates' enables, and stepping it through its next-state logic opens
group ``g`` on edges ``4k+g``. Group 0 hangs on its group gate (1,398 flops)
and the register-port gate (87), the other groups on their own gate. Chains
0, 4, 8 and 12 to 15 pass their bit through upright, the others inverted.

Models against flat timing
--------------------------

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
----------

The shipped parasitics are the flow's extraction with the PDK's rules,
which the sign-off command reads as well, because the models are written
from that extraction in the same session. Giving the via cuts the PDK's
resistance on top, as the sign-off extraction does, left the file byte for
byte the same, so it was dropped. The rules have one process corner, and
the slow and fast files differ only in node numbering and rounding.

========================  ============================  ======================
Item                      Run-7 views                   This run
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
-----------

The models were read back only by the timer that wrote them. OpenSTA
read the slow model with the same slack on the ports that were looked at,
but it cannot serve as the flat reference, since it leaves registers behind
a clock gate with its enable held at 1 unclocked. The abstract was not
tried in a top-level route, and only the functional mode has a model. The
GDS is copied as the finish stage wrote it, and DRC and LVS stay with the
sign-off run. The band and bump figures are those of run 7 and will change
with the grid rework.
