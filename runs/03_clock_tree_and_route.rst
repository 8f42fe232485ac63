Clock tree and first routes
===========================

The depth-30 netlist was placed and given its clock tree, then taken to
global routing. An earlier netlist of the same RTL was also taken through
detailed routing once.

Clock tree
----------

The clock multiplexer stands at the die centre and the four group gates side
by side four rows below it. All four group trees land within 384 to 388 ps at
the slow corner (213 to 218 ps fast). The macro clock pins are held off the
tree and fed by their own buffers afterwards, so that the macros lead the
registers by 37 ps at the fast corner and 85 ps at the slow one, against the
50 ps hold that their pins need. Both corners cannot be set to 50 ps with one
delay.

After the tree the placement estimate reads WNS +28.0 ps, TNS 0 and hold
+1.3 ps at both corners.

Hold repair added 2,715 buffers, most on input ports. The specification's
minimum input delay of 0 ps, counted from the mean clock arrival, against a
390 ps tree with 5% derates leaves about 75 ps to make up on each input path.
A second pass found 33 functional endpoints still short and added 182
buffers, so the plan's rule that no functional path gets a shift hold buffer
is not fully met yet.

Routes
------

==================  =============================  ================
Figure              Earlier netlist                Depth-30 netlist
==================  =============================  ================
WNS at global route -51.2 ps after repair          -156.5 ps (-283 before)
Overflow            none, peak 139%                peak 145% near (117, 100)
Detailed route      561 s, 143 DRC violations      not started
==================  =============================  ================

The route stage starts detailed routing only when setup is nearly met, so it
stopped the depth-30 run. The global router's congestion report puts the
worst cells at the north edge around x = 117 to 122 um (dispatch pins and
their fan-out) and at the south edge around x = 116 to 121 um (load, result
and completion pins), next to the east inner macro column. The worst setup
path is the wakeup and select loop, which runs longer around the crowded
middle third. The next run spreads the edge pins and judges moving the M7
bands over the macro columns, where signal demand is low.
