=============================
Koshi-IEX integration notes
=============================

Koshi-IEX is handed to the chip as a flat hard block in ASAP7, with ``clk``
at 1 GHz, in two outlines of one netlist. Outline A, cell ``koshi_iex``, is
176.256 by 111.240 um and is the main layout. Outline B, cell
``koshi_iex_b``, is 156.384 by 125.280 um at the same area, for a core
floorplan that gives the block less width. Both outlines have the same
function, ports, clocks, resets, modes and register map, and ``CONFIG``
[23:16] reads ``0x17`` in both. The block needs three clocks, two resets
and a supply grid fed from bumps above it, and it leaves a third of its M7
tracks to the top level.

These notes give what the top level receives from the block and what it
must provide. The interface specification gives the behaviour at the ports,
and the specification gives the floorplan and the clock structure. The
release notes say what each release changed.

Each figure below names the layout that it comes from. Run 30 is outline A's
final layout and run 31 is outline B's, each judged by a whole sign-off run
under limits that add 2.0 mW to each macro. The macro views are typical
only, so every figure that rests on them (paths through the macros, macro
power and the IR drop) is an estimate.

Hand-off views
==============

``make views`` writes the views of an outline's routed layout into its
views folder, ``build/views`` for outline A and ``build/b/views`` for
outline B (the make variable ``VIEWS_DIR`` moves it). Each corner's timing
model and parasitics come from a session of their own, so that no corner's
delays leak into another's model. Outline A is handed off in these files.
Outline B is handed off in the copies that ``make OUTLINE=b handoff``
writes into ``build/b/views/handoff`` under the cell name ``koshi_iex_b``.

=================  ==================================  =====================================  ================
View               Outline A, ``build/views``          Outline B, ``build/b/views/handoff``   Corner or mode
=================  ==================================  =====================================  ================
Layout             ``6_final.gds``, cells and macros   ``koshi_iex_b.gds``
                   merged
Abstract           ``koshi_iex.lef``                   ``koshi_iex_b.lef``
Timing model       ``koshi_iex_slow.lib``,             ``koshi_iex_b_slow.lib``,              Slow and fast
                   ``koshi_iex_fast.lib``              ``koshi_iex_b_fast.lib``
Netlist            ``6_final.v``, with scan chains     ``koshi_iex_b.v``
Parasitics         ``koshi_iex_slow.spef``,            ``koshi_iex_b_slow.spef``,             Slow and fast
                   ``koshi_iex_fast.spef``             ``koshi_iex_b_fast.spef``
Constraints        ``func.sdc``, ``shift.sdc``,        ``koshi_iex_b_func.sdc``,              One per mode
                   ``capture.sdc``                     ``koshi_iex_b_shift.sdc``,
                                                       ``koshi_iex_b_capture.sdc``
Top constraints    ``koshi_iex.sdc``                   ``koshi_iex_b.sdc``                    ``func``
Flow constraints   ``flow.sdc``                        ``koshi_iex_b_flow.sdc``
Scan definition    ``koshi_iex_scan.txt``              ``koshi_iex_b_scan.txt``
Chain file         ``scan_chains.txt``                 ``koshi_iex_b_scan_chains.txt``
=================  ==================================  =====================================  ================

Outline B is signed off on its views under the design name ``koshi_iex``
in ``build/b/views``. The renaming changes the GDS top cell, the LEF macro,
the Liberty library and cell, the netlist module, the SPEF design and the
``current_design`` of any constraints file that sets it, and keeps every
instance and net name, so that both outlines can stand in one chip
library. The hand-off step then compares each renamed view with the
signed-off one, text byte for byte with the name mapped back and the GDS
shape for shape, and fails on any other difference.

Each views folder also holds the IR reports in ``ir/`` and the checks of the
views in ``reports/``. Outline B's stand in ``build/b/views`` and are not
renamed.

====================================  ===========================================================
File                                  Content
====================================  ===========================================================
``ir/ir_func.rpt``                    Power and static drop in ``func``, from the sign-off run's
                                      power and IR checks over the testbench's four-issue window
``ir/ir_shift.rpt``                   Power and static drop in ``shift``, from the shift IR check
``ir/ir_capture.rpt``                 Power and static drop of one capture cycle, from the
                                      capture IR check
``ir/ir_MODE_NET.png``                The drop map of each report on ``VDD`` and on ``VSS``, from
                                      ``ir_func_VDD.png`` to ``ir_capture_VSS.png``
``reports/lef_check.rpt``             The abstract checked against the layout
``reports/models.rpt``                Each timing model's port slacks against flat timing
``reports/integration_tables.rst``    The generated tables of these notes
====================================  ===========================================================

Constraints and timing models
-----------------------------

The constraints are the files that the sign-off command reads for each mode.
They take their port budgets from the mean register clock arrival through
the procedures of the sign-off command's ``/opt/signoff/sdc.tcl``, which the
timer must find. ``flow.sdc``, which the layout flow uses, is copied as
well.

``koshi_iex.sdc`` is the functional constraints without the port driving
cells, because the timing model would otherwise count that driver into every
arc from a port. Time the model with it, or with the top level's own
constraints. The model holds the setup and hold arcs of every input, the
clock-to-output arcs of every output, the insertion delay of each clock pin
(``min_clock_tree_path`` and ``max_clock_tree_path``), and a minimum period
of ``clk``. The early clock-to-output times stand in the arcs that carry an
``sdf_cond``. Exceptions with ``-through`` or ``-to`` are not in the model,
so the reset and scan bounds of the functional constraints must stay in the
top level's constraints.

The parasitics are the flow's own extraction of the final layout, with the
PDK's extraction rules, which the sign-off command extracts with as well.
They are shipped because ``make views`` runs before the sign-off run and
writes each corner's model from the same extraction in the same session, so
model and parasitics agree. The sign-off run writes its own parasitics, with
its own resistance for the via cuts. Take those where you need the sign-off
figures exactly.

Each model was read back into the timer with ``koshi_iex.sdc``, and its
port slacks were compared with flat timing of the routed layout at both
corners against a tolerance of 3 ps. ``make views`` writes the figures of
each port group to ``reports/models.rpt``. The comparison times ports from
the clock edge at the block's pin, since the model has no registers to take
a mean arrival from, so its slacks are lower than the sign-off's by the mean
clock arrival. No port's path starts or ends at a macro, so no port arc
rests on the typical-only macro view. The minimum period of ``clk`` in the
model is set by internal paths that include the macros, and is an estimate.

==========================================  ==========================  ==========================
Figure                                      Outline A (run 30)          Outline B (run 31)
==========================================  ==========================  ==========================
Largest port difference from flat timing    1.06 ps (``res_data[23]``   1.12 ps (``res_data[140]``
                                            at the slow corner)         at the slow corner)
Model's minimum period of ``clk``, SS / FF  963 / 627 ps                979 / 643 ps
==========================================  ==========================  ==========================

Ports
=====

Every signal pin lies on a die edge, on M4, M5 or M6. Both outlines keep
every port on the same edge and layer and in the same order. A position is
the pin centre along its edge, with the origin at the die's south-west
corner. Every input goes straight into a register and every output leaves
one. The exceptions are the reserved bits 31:29 of each micro-op on
``disp_uop``, which are not read, and bits 7:6 of each lane's tag on
``res_tag``, which carry the lane's number as a constant.

The tables are generated by ``scripts/integration_tables.py`` from the LEF
abstract. ``make views`` writes them, with the band, bump and clock tables
below, to ``reports/integration_tables.rst`` in the views folder. The pin
list check holds each outline's abstract to its committed list
(``signoff/koshi_iex_pins.txt`` and ``signoff/koshi_iex_b_pins.txt``) pin
by pin, and the pin order check holds every edge of each list to outline
A's order.

Outline A, from run 30's abstract:

====================  =========  =====  =====  ============================================================
Port                  Direction  Edge   Layer  Position (um)
====================  =========  =====  =====  ============================================================
``disp_valid[3:0]``   input      north  M5     x 53.0, 69.6, 90.2, 106.8
``disp_uop[383:0]``   input      north  M5     x 53.1 to 123.3
``disp_credit[2:0]``  output     north  M5     x 86.5 to 89.7
``clk``               input      north  M5     x 88.1
``rst_n``             input      north  M5     x 88.9
``reg_addr[15:0]``    input      west   M4 M6  y 4.6 to 11.0
``reg_write``         input      west   M6     y 6.9
``reg_wdata[31:0]``   input      west   M4 M6  y 7.0 to 8.7
``reg_rst_n``         input      west   M4     y 8.7
``reg_req``           input      west   M4     y 8.8
``reg_ack``           output     west   M6     y 8.8
``reg_rdata[31:0]``   output     west   M4 M6  y 8.9 to 10.6
``reg_clk``           input      west   M4     y 10.7
``scan_en``           input      west   M4     y 100.2
``test_clk``          input      west   M6     y 100.2
``scan_out[15:0]``    output     west   M4 M6  y 100.3 to 102.1
``test_mode``         input      west   M6     y 100.4
``scan_in[15:0]``     input      west   M4 M6  y 100.5 to 101.0, 108.8 to 109.2
``res_valid[3:0]``    output     south  M5     x 10.3, 25.0, 136.4, 151.1
``res_tag[31:0]``     output     south  M5     x 10.5 to 11.7, 25.2 to 26.4, 136.6 to 137.8, 151.3 to 152.5
``res_data[255:0]``   output     south  M5     x 11.9 to 37.6, 138.0 to 163.7
``cmp_valid[3:0]``    output     south  M5     x 23.1, 37.7, 149.2, 163.9
``cmp_rob[31:0]``     output     south  M5     x 23.2 to 24.4, 37.9 to 39.1, 149.4 to 150.6, 164.1 to 165.3
``cmp_status[7:0]``   output     south  M5     x 24.6 to 24.8, 39.3 to 39.5, 150.8 to 151.0, 165.5 to 165.7
``ld_valid[1:0]``     input      south  M5     x 50.2, 88.2
``ld_tag[15:0]``      input      south  M5     x 50.7 to 54.3, 88.8 to 92.4
``ld_data[127:0]``    input      south  M5     x 54.9 to 87.7, 92.9 to 125.7
====================  =========  =====  =====  ============================================================

Outline B keeps the spacing of the dispatch pins, over outline A's span of
70.5 um at the middle of the north edge. The result pins of each cluster lie
closer (0.15 um a pin against 0.18 um), and so do the load pins (0.44 um
against 0.52 um), because the stretches under the clusters and between the
inner macro columns are narrower. The register port keeps its places on the
west edge, and the test and scan pins lie 14.016 um higher than in outline
A.

Outline B, from run 31's abstract:

====================  =========  =====  =====  ============================================================
Port                  Direction  Edge   Layer  Position (um)
====================  =========  =====  =====  ============================================================
``disp_valid[3:0]``   input      north  M5     x 43.0, 59.6, 80.3, 96.9
``disp_uop[383:0]``   input      north  M5     x 43.2 to 113.3
``disp_credit[2:0]``  output     north  M5     x 76.6 to 79.8
``clk``               input      north  M5     x 78.2
``rst_n``             input      north  M5     x 79.0
``reg_addr[15:0]``    input      west   M4 M6  y 4.6 to 11.0
``reg_write``         input      west   M6     y 6.9
``reg_wdata[31:0]``   input      west   M4 M6  y 7.0 to 8.7
``reg_rst_n``         input      west   M4     y 8.7
``reg_req``           input      west   M4     y 8.8
``reg_ack``           output     west   M6     y 8.8
``reg_rdata[31:0]``   output     west   M4 M6  y 8.9 to 10.6
``reg_clk``           input      west   M4     y 10.7
``scan_en``           input      west   M4     y 114.3
``test_clk``          input      west   M6     y 114.3
``scan_out[15:0]``    output     west   M4 M6  y 114.3 to 116.1
``test_mode``         input      west   M6     y 114.4
``scan_in[15:0]``     input      west   M4 M6  y 114.5 to 115.0, 122.8 to 123.2
``res_valid[3:0]``    output     south  M5     x 10.3, 23.0, 120.4, 133.2
``res_tag[31:0]``     output     south  M5     x 10.4 to 11.5, 23.2 to 24.3, 120.6 to 121.6, 133.4 to 134.4
``res_data[255:0]``   output     south  M5     x 11.6 to 33.9, 121.8 to 144.1
``cmp_valid[3:0]``    output     south  M5     x 21.4, 34.1, 131.5, 144.3
``cmp_rob[31:0]``     output     south  M5     x 21.5 to 22.6, 34.2 to 35.3, 131.7 to 132.7, 144.4 to 145.5
``cmp_status[7:0]``   output     south  M5     x 22.7 to 22.9, 35.5 to 35.6, 132.9 to 133.0, 145.6 to 145.8
``ld_valid[1:0]``     input      south  M5     x 46.3, 78.3
``ld_tag[15:0]``      input      south  M5     x 46.7 to 49.8, 78.7 to 81.8
``ld_data[127:0]``    input      south  M5     x 50.2 to 109.8
====================  =========  =====  =====  ============================================================

Clocks
======

============  ========  ===========================  ==========================
Clock         Period    Source                       Pin
============  ========  ===========================  ==========================
``clk``       1.000 ns  The core clock of the chip,  North edge, centre
                        the clock of rename and the
                        load-store unit
``reg_clk``   10 ns     The register-port master,    West edge
                        asynchronous to both others
``test_clk``  2.5 ns    The tester, through the      West edge
                        chip's test access
============  ========  ===========================  ==========================

Inside the block each pin passes a clock multiplexer to a root. The core
root is ``test_mode ? test_clk : clk`` and feeds the four group clock gates
and the macro clock gate. The register-port root is
``test_mode ? test_clk : reg_clk`` and feeds the register-port gate. The
multiplexer is plain logic, because the PDK has no clock multiplexer cell.
It keeps a consensus term through which the unselected clock reaches the
root, and which holds the root still while ``test_mode`` changes with both
clocks low. You must therefore hold the unused clock inputs low in each
mode, and change ``test_mode`` only while every clock is stopped.

The ``clk`` port budgets hold against the mean clock arrival at the block's
port registers. The top level may spend up to 445 ps of the cycle before the
dispatch inputs and 555 ps before the load-return inputs, and it has 500 ps
after the result and completion outputs and 445 ps after ``disp_credit``.
The register port has 5 ns on each side of ``reg_clk``. The flow's clock
report on the routed tree gives the mean arrival of each clock at its
registers, and how far the port registers lie from the mean of the ``clk``
registers at either corner:

==============================================  ==================  ==================
Figure                                          Outline A (run 30)  Outline B (run 31)
==============================================  ==================  ==================
Mean arrival of ``clk``, SS / FF                321.8 / 198.0 ps    318.9 / 195.3 ps
Mean arrival of ``reg_clk``, SS / FF            310.0 / 200.6 ps    300.3 / 192.8 ps
``clk`` port registers from the ``clk`` mean    within 11.9 ps      within 7.9 ps
Register-port registers from the ``clk`` mean   within 12.4 ps      within 19.0 ps
==============================================  ==================  ==================

The tables below give the clock arrival at the port registers of each group
from the flat timing of the routed layout, with the 5% early and late
derates of the functional constraints. The spread is that of the registers'
midpoints between early and late arrival.

Outline A, run 30:

======  ======================  ===========  =============  ===========  ====================
Corner  Ports                   Clock        Earliest (ps)  Latest (ps)  Spread of means (ps)
======  ======================  ===========  =============  ===========  ====================
slow    dispatch                ``clk``      269            323          6
slow    load return             ``clk``      267            332          16
slow    results and completion  ``clk``      266            332          17
slow    register port           ``reg_clk``  281            327          1
fast    dispatch                ``clk``      171            205          5
fast    load return             ``clk``      168            214          15
fast    results and completion  ``clk``      169            214          15
fast    register port           ``reg_clk``  183            212          1
======  ======================  ===========  =============  ===========  ====================

Outline B, run 31:

======  ======================  ===========  =============  ===========  ====================
Corner  Ports                   Clock        Earliest (ps)  Latest (ps)  Spread of means (ps)
======  ======================  ===========  =============  ===========  ====================
slow    dispatch                ``clk``      266            318          6
slow    load return             ``clk``      262            316          7
slow    results and completion  ``clk``      262            317          7
slow    register port           ``reg_clk``  271            315          1
fast    dispatch                ``clk``      163            198          7
fast    load return             ``clk``      163            199          8
fast    results and completion  ``clk``      166            202          7
fast    register port           ``reg_clk``  176            203          1
======  ======================  ===========  =============  ===========  ====================

Resets
======

Both resets are asynchronous inputs, active low, each synchronized by two
flops in its own domain. The interface specification, section "Resets",
says what each one clears.

=================  ===================================================
Reset              Minimum length
=================  ===================================================
``rst_n``          8 ``clk`` cycles, with ``clk`` running
``reg_rst_n``      5 ``reg_clk`` cycles (50 ns), with ``reg_clk`` and
                   ``clk`` running
Both together      50 ns, with ``clk`` and ``reg_clk`` running
=================  ===================================================

1. Start ``clk`` and ``reg_clk`` and hold ``test_mode`` and ``scan_en`` at 0.
2. Hold ``rst_n`` and ``reg_rst_n`` low together for at least 50 ns.
3. Release them in either order. ``ENTRY_LIMIT`` is then ``DEPTH``.
4. Let rename start from zero credits. The first credits appear on
   ``disp_credit`` in cycle ``R+1``, where ``R`` is the first cycle out of
   reset (interface specification, section "Credit grant").

Rename must drop every credit it holds whenever ``rst_n`` is asserted. To
run the memory BIST, write ``ENTRY_LIMIT`` to 0, reset the core with
``rst_n`` alone, and then write ``BIST_CONTROL``.

Modes and test pins
===================

===========  =============  ===========  =====================================
Mode         ``test_mode``  ``scan_en``  Clock inputs
===========  =============  ===========  =====================================
``func``     0              0            ``clk`` and ``reg_clk`` running,
                                         ``test_clk`` held low
``shift``    1              1            ``test_clk`` running, ``clk`` and
                                         ``reg_clk`` held low
``capture``  1              0            ``test_clk`` running, ``clk`` and
                                         ``reg_clk`` held low
===========  =============  ===========  =====================================

``test_mode`` must be static within a test and may change only while every
clock is stopped. The test pins are ``test_mode``, ``scan_en``,
``test_clk``, ``scan_in[15:0]`` and ``scan_out[15:0]``, all on the west
edge. In ``func`` the scan inputs are ignored and the scan outputs carry no
function. The scan outputs are known from the first cycle out of the core
reset, and the control outputs from the third ``clk`` cycle of the reset.

Register port
=============

The register port is a four-phase handshake on ``reg_clk`` with a 16-bit
byte address and 32-bit data. The request and the acknowledge each cross
through a two-flop synchronizer, and address and data are held from the
request until the acknowledge. With ``clk`` running, ``reg_ack`` rises at
the third ``reg_clk`` edge after the edge that samples ``reg_req`` high and
falls at the third edge after the one that samples it low, so one access
takes at least six ``reg_clk`` cycles plus the master's own response. The
block's constraints bound each crossing to one ``clk`` period and drop hold
on it.

Scan
====

The block has 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, and
chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. Chains ``4g`` to
``4g+3`` form group ``g``, and every register but the shift phase counter
and the unused spare flops is on a chain. In shift the phase counter opens
one group gate on each ``test_clk`` edge, so group ``g`` shifts on edges
``4k+g`` counted from the first edge after ``scan_en`` rises. Each group
therefore shifts at 100 MHz, and the groups are 2.5 ns apart.

To shift a pattern, the tester holds ``test_mode`` at 1, raises
``scan_en`` and gives four ``test_clk`` edges for every bit of the longest
chain. That chain has 372 bits in both outlines, so a pattern takes 1,488
edges. On edge ``4k+g`` the tester drives the next bit of each chain of
group ``g`` on its ``scan_in`` and strobes its ``scan_out``. A chain shorter
than the longest takes its first bits as padding. For capture the tester
lowers ``scan_en`` and gives one ``test_clk`` edge, which clocks every group
and every macro.

``scan_en`` is synchronous to ``test_clk``. It reaches the scan enable of
every flop, the group, macro and BIST clock gates and the shift phase
counter, so its fall before the capture edge and its rise before the first
shift edge must meet the flops and gates like any input. The sign-off times
it in ``capture``, where the hand-off constraints give it the test ports'
budget: it changes 0 to 500 ps after the mean register arrival of
``test_clk``. The block meets that budget at SS and FF with its margins of
20 ps for setup and 6 ps for hold. Counted at the block's pins from the
``test_clk`` edge at ``test_clk``, with the same margins, flat timing of the
routed layouts in ``capture`` gives the setup before the next edge and the
hold after an edge below. The timing models carry no arc of ``scan_en``,
since they are written from ``func``, where it is 0.

======  =====================  ==========  =========  ==========================
Corner  Outline and run        Setup (ps)  Hold (ps)  Mean ``test_clk`` arrival
======  =====================  ==========  =========  ==========================
SS      A, run 30              1,311       249        346 ps
FF      A, run 30              647         181        222 ps
SS      B, run 31              1,023       246        341 ps
FF      B, run 31              512         175        219 ps
======  =====================  ==========  =========  ==========================

``make views`` writes this table to ``reports/integration_tables.rst``.

Each flop has only a QN output, so the shifted bit inverts at every stage.
The scan definition gives, for each chain, whether ``scan_out`` carries the
inverse of the bit shifted in. It is traced in the routed database from each
``scan_in`` through the scan inputs and any buffer or inverter, and the
trace must equal the chain file that placement wrote. It has these lines:

* ``group GROUP edges 4k+G gates GATE FLOPS ...``: the test-clock edges on
  which the group shifts, found by stepping the phase counter through its
  next-state logic, and the root clock gates of its flops with the number
  of flops on each.
* ``chain NUMBER group GROUP length LENGTH in PORT out PORT inverting
  yes|no``, followed by the chain's flop instances, one a line, from scan
  in to scan out.

Instance names are written as the database gives them, with each bracket
escaped by a backslash.

The groups are the same in both outlines (scan definitions of runs 30
and 31):

============  ======  ==============================================  =====
Group         Edges   Root clock gates                                Flops
============  ======  ==============================================  =====
0             4k+0    ``u_clock.g_group[0].u_gate.u_icg`` (1,399),    1,486
                      ``u_clock.u_reg_gate.u_icg`` (87)
1             4k+1    ``u_clock.g_group[1].u_gate.u_icg``             1,445
2             4k+2    ``u_clock.g_group[2].u_gate.u_icg``             1,301
3             4k+3    ``u_clock.g_group[3].u_gate.u_icg``             1,320
============  ======  ==============================================  =====

The chains are stitched in placement order, so each outline has its own.
Every chain has the same length and inversion in both outlines and differs
in its flops.

=====  =====  ==================  =================  ==================  =================
Chain  Group  Length, outline A   Inverting, A       Length, outline B   Inverting, B
=====  =====  ==================  =================  ==================  =================
0      0      372                 no                 372                 no
1      0      372                 no                 372                 no
2      0      371                 yes                371                 yes
3      0      371                 yes                371                 yes
4      1      362                 no                 362                 no
5      1      361                 yes                361                 yes
6      1      361                 yes                361                 yes
7      1      361                 yes                361                 yes
8      2      326                 no                 326                 no
9      2      325                 yes                325                 yes
10     2      325                 yes                325                 yes
11     2      325                 yes                325                 yes
12     3      330                 no                 330                 no
13     3      330                 no                 330                 no
14     3      330                 no                 330                 no
15     3      330                 no                 330                 no
=====  =====  ==================  =================  ==================  =================

Generate the patterns of each outline from the scan definition and the
netlist of its own hand-off, since a pattern set of one outline does not fit
the other. No chain ends on a synchronizer flop.

The core reset synchronizer's output stage heads one chain (chain 9 in
both outlines), so the capture edges after a shift of
zeros reset the core. A test program that shifts other values into that
stage must apply the core reset before it relies on the outputs.

M7 bands
========

The top level takes a third of outline A's M7 tracks for load-store buses
that cross the block. Each outline keeps six vertical M7 routing blockages
over the full height of the die, beside the macro columns: one on the inner
side of each outer column and one on each side of each inner column, 0.5 um
from the macro (``M7_BAND_GAP``). Each band holds 155 M7 tracks (9.92 um),
its sixth of the 918 bus tracks (a third of outline A's 2,754 tracks) plus
one track at each edge for the spacing to the block's wires beside it. No
band is wider than 20 um (``M7_BAND_MAX_WIDTH``). The buses do not shrink
with the block, so outline B keeps the same 918 bus tracks, which cover
38.1% of its width against 33.8% of outline A's. The bands carry no wire of
the block, and you may route north-south buses in them.

The abstract leaves the bands free and puts one M7 obstruction over the
full height of each stretch between them. That M7 carries the block's
signals and its power straps, which run densely over the macros, and must
not be used by the top level.

The band tables are generated from the M7 blockages of each outline's
final layout.

Outline A, run 30:

===========  =========  =========================
From x (um)  To x (um)  Width (um)
===========  =========  =========================
9.724        19.644     9.920
30.188       40.108     9.920
49.468       59.388     9.920
116.588      126.508    9.920
135.868      145.788    9.920
156.332      166.252    9.920
all                     59.520 (33.8% of 176.256)
===========  =========  =========================

Outline B, run 31:

===========  =========  =========================
From x (um)  To x (um)  Width (um)
===========  =========  =========================
9.724        19.644     9.920
26.300       36.220     9.920
45.580       55.500     9.920
100.604      110.524    9.920
119.884      129.804    9.920
136.460      146.380    9.920
all                     59.520 (38.1% of 156.384)
===========  =========  =========================

Power and bumps
===============

The block has one supply pair, ``VDD`` and ``VSS``. Its grid runs from M1 and
M2 rails through M5, M6 and M7 straps to M8 and M9 straps of 2.0 um at a 6 um
pitch for each rail, and M8 and M9 carry power only. The supply pins are the
M9 straps, which run north to south over the whole core. Both outlines have
the same grid.

Power and current
-----------------

The functional power is the sign-off run's power check over the testbench's
steady four-issue window at 1 GHz, at the typical corner, with every macro
read and written each cycle. The shift power comes from the project's shift
IR check on pseudo-random patterns.

=================================  ==================  ==================  =========================
Figure                             Outline A (run 30)  Outline B (run 31)  Limit
=================================  ==================  ==================  =========================
Power in the four-issue window     120.68 mW           120.10 mW           126.8 mW (A),
                                                                           125.2 mW (B)
Of it in the macros, an estimate   92.01 mW            91.94 mW
Current at 0.7 V                   about 172 mA        about 172 mA
Power in shift                     5.83 mW             5.76 mW
Scan flops switching on one edge   13.78% at most      13.78% at most      30%
Power of a capture cycle           52.2 mW             47.8 mW
Macros clocked at that edge        9 of 12             8 of 12
=================================  ==================  ==================  =========================

The macros' share is their Liberty power and the limits' 2.0 mW for each
macro (24.0 mW for the twelve). The power of a capture cycle comes from the
capture IR check, whose report ``ir_capture.rpt`` stands in the views' ``ir``
folder, and the run record "Capture power and drop" gives how it is made.
Its static drop is 1.675% on ``VDD`` and 1.348% on ``VSS`` in outline A,
and 1.409% and 1.236% in outline B, against 3%.

Static drop
-----------

The block takes the whole static IR limit of the specification, 3% per rail
at 1.25 times the workload power, which is 2.4% at the workload power. The
top level's grid above M9 must therefore add no drop of its own within that
budget.

The sign-off run's static IR check at the power of the four-issue window,
with the bumps of the tables below, gives these drops. They rest on the
macro power of the typical-only macro view and are estimates. The
floorplan IR stage of the flow solves the placed layout at 1.25 times that
window's power with 2.0 mW a macro (151.9 mW) against 3%.

=================================  ==================  ==================  =====
Figure                             Outline A (run 30)  Outline B (run 31)  Limit
=================================  ==================  ==================  =====
Drop on ``VDD``                    2.29%               2.12%               2.4%
Drop on ``VSS``                    1.91%               1.92%               2.4%
Drop at 151.9 mW (floorplan)       2.85%               2.69%               3%
Shift drop on ``VDD``              0.223%              0.201%              3%
=================================  ==================  ==================  =====

In both outlines the worst point of ``VDD`` is the macro
``g_copy[1].g_bank[2]``, the middle macro of the east outer column. The worst
point of ``VSS`` is a register of lane 3 at the south-east corner in outline
A, and the clock gate of lane 1's payload macro in outline B.

Bump sites
----------

The IR analysis feeds each rail from supply bumps on the chip's 50 um grid,
with ``VDD`` and ``VSS`` alternating along both axes, at points every 2 um
on each M9 strap of the bump's net under its 16 um pad. Each outline meets
its static IR limit for its own bump sites only, and the drop grows as the
grid moves away from them.

In outline A the bump rows lie 5.62 um above the south edge of the die and
every 50 um above, and the bump columns 13.128 um from the west edge and
every 50 um east. That gives three rows of four bumps, six for each rail,
with ``VSS`` at the south-west site. The middle macro of each outer column
already lies about 50 um from the nearest bump of one rail. The pads of the
south and north rows overhang the die by 2.38 um.

Outline B must sit on the grid with a bump column 3.192 um inside its west
edge and a bump row 12.640 um inside its south edge, again with ``VSS`` at
the south-west site. It then gets four columns and three rows, six bumps a
rail, with the outer columns over the outer macro columns. Most other
offsets give it three columns and two or three rows, and its drop is not
signed off there. The pads of the outer columns overhang the west and east
edges by 4.808 um. The block is fed only on its own M9 straps under each
pad, so a neighbour's M9 under the overhang must carry the same rail or
nothing.

You must place every instance of either outline so that the chip's bumps
fall on the sites of its table with the same rail on each site, or rerun the
static IR check with the chip's bump sites. An instance moved by one pitch
gets the other rail on every site, and a mirrored instance can, so the
layout's own orientation must be kept. Two instances of one outline must
stand apart by an even number of pitches counted over both axes, for
example 100 um along one axis or 50 um along each.

Each outline's settings in ``flow/outlines`` give the pitch
(``BUMP_PITCH``), the pad (``BUMP_PAD``), the offset of the grid from the
core centre (``BUMP_OFFSET_X``, ``BUMP_OFFSET_Y``) and the feed points under
each pad (``BUMP_POINT_OFFSETS``). The floorplan IR stage writes the bump
sites and the feed points, which each outline's sign-off configuration lists
as its sources. The bump tables are generated from the bump sites that the
floorplan IR stage wrote for each outline.

Outline A, run 30:

===  =======  =======  ========
Net  x (um)   y (um)   Pad (um)
===  =======  =======  ========
VSS  13.128   5.620    16.0
VDD  63.128   5.620    16.0
VSS  113.128  5.620    16.0
VDD  163.128  5.620    16.0
VDD  13.128   55.620   16.0
VSS  63.128   55.620   16.0
VDD  113.128  55.620   16.0
VSS  163.128  55.620   16.0
VSS  13.128   105.620  16.0
VDD  63.128   105.620  16.0
VSS  113.128  105.620  16.0
VDD  163.128  105.620  16.0
===  =======  =======  ========

Outline B, run 31:

===  =======  =======  ========
Net  x (um)   y (um)   Pad (um)
===  =======  =======  ========
VSS  3.192    12.640   16.0
VDD  53.192   12.640   16.0
VSS  103.192  12.640   16.0
VDD  153.192  12.640   16.0
VDD  3.192    62.640   16.0
VSS  53.192   62.640   16.0
VDD  103.192  62.640   16.0
VSS  153.192  62.640   16.0
VSS  3.192    112.640  16.0
VDD  53.192   112.640  16.0
VSS  103.192  112.640  16.0
VDD  153.192  112.640  16.0
===  =======  =======  ========

Metal-only ECO on spare cells
=============================

The block carries spare cells for functional fixes after the base layers
are frozen. They stand in islands of 14 cells, so that every register lies
within 20 um of one, and more densely over the control block, the register
port and the queue. Outline A has 74 islands (1,036 cells, the farthest
register 18.66 um away, run 30) and outline B 76 islands (1,064 cells,
18.28 um, run 31). The specification, section "Spare cells", gives the plan
and the mix. Each spare is named ``spare_N_CELL_K`` (for example
``spare_16_inv_0``), and island ``N`` ties its inputs to the nets
``spare_N_high`` and ``spare_N_low``. The islands and the nets around them
are each outline's own, so an edit list serves one outline. The placement
writes ``spare_cells.txt`` beside the placed database with each island's
centre and cells, and the release build holds the one that belongs to its
database.

An ECO on spare cells changes only the wiring. It must keep the layers of
the cells, M1 and the supply grid as they are.

==========================================  ===================================
Object                                      In a metal-only ECO
==========================================  ===================================
Signal wires on M2 to M7, vias V1 to V6     Change on the nets the ECO touches,
                                            and on the few that the router
                                            reworks beside them
Nets                                        May be added, and pins moved
                                            between them
Inputs of spare cells                       May leave their tie nets
Outputs of spare cells                      May drive a net
Cells (design, spare, tap and fill)         Never move, and are never added,
                                            removed or resized
Tie cells of the islands                    Stay, even with no load left
M1, M8, M9, V7, V8 and the supply grid      Never change
M7 in the bands                             Stays empty
==========================================  ===================================

Only the inputs of spare cells may leave their tie nets. An input of a
design cell that the netlist ties to a constant may be moved only when the
changed RTL turns that constant into a signal, and it is then driven from a
spare. Every input of a cell that the ECO touches must end on a net, and
every net that it touches must have one driver.

An ECO is a stage of the flow, so that ``make`` rebuilds the patched layout
from committed files on the layout it patches. By default the stage starts
from the outline's final layout, ``build/flow/6_final.odb`` for outline A and
``build/b/flow/6_final.odb`` for outline B (``ECO_BASE`` names another flow
folder). Each ECO has a name, ``ECO_NAME`` (``eco2`` unless you set it),
which names its files and its build folder, ``build/NAME`` for outline A and
``build/b/NAME`` for outline B:

==================================  =========================  ========================================
File                                Needed                     Content
==================================  =========================  ========================================
``eco/koshi_iex_NAME.edit``         Always                     Edit list of the spare cells
                                                               (``ECO_EDITS``). The tools guide,
                                                               section "Metal-only ECO on spare
                                                               cells", gives its format.
``signoff/koshi_iex_NAME.toml``     Always                     Sign-off configuration of the patched
                                                               layout (``ECO_CONFIG``)
``eco/koshi_iex_NAME.patch``        For a change of function   RTL, testbench and model changes
                                                               against the main line's sources, for
                                                               ``patch -p1`` (``ECO_PATCH``)
``eco/koshi_iex_NAME.registers``    For a change of function   Each spare flop in use and the
                                                               register it implements, for the
                                                               equivalence step (``ECO_REGISTERS``)
==================================  =========================  ========================================

An ECO that keeps the function needs only the edit list and the
configuration. The stage then takes the main line's sources and synthesis
as they are, and steps 1 and 2 below fall away.

``make eco`` runs these steps, each only when the content of its inputs
changed. The folders named are outline A's, and outline B's lie under
``build/b``.

1. With a patch, copy ``design.json`` and the RTL, testbench and model
   sources to ``build/NAME/src`` and apply the patch (``make eco-src``). The
   copy's ``design.json`` names the copied files.
2. With a patch, synthesize the copy with the main line's script and
   settings into ``build/NAME/synth`` (``make eco-synth``).
3. Check that every spare the edit list names is on the base layout's
   spare list. Then move the spare pins by the edit list, route the changed
   nets again and write the patched database, DEF, netlist and GDS to
   ``build/NAME/layout`` (``make eco-layout``). The step stops on a spare
   that is not on the list, a routing violation, a missing violation
   report, a touched net without wires, or any cell that moved, changed,
   or came or went.
4. Prove the patched netlist equal to the RTL, the patched copy where there
   is a patch, with the synthesis as hints (``make eco-equiv``). The
   registers file pairs each spare flop in use with its register.
5. Lay the patched layout out as a flow folder, ``build/NAME/flow``: the
   four files as ``6_final``, the chain file traced from the patched
   netlist, the spare list with the spares still unused, and the placed DEF,
   floorplan and IR reports and bump sources of the base
   (``make eco-flow``).
6. Build the hand-off views in ``build/NAME/views``, the clock report, the
   target check and the picture, with the spare reach of the unused spares
   (``make eco-views``).
7. Run the own checks on the patched layout, with the patched bench sources
   where there is a patch (``make eco-checks``), and the IR reports
   (``make eco-ir``). The functional IR report comes from the power and
   drop checks of the sign-off command with the ECO's configuration.

``make eco`` runs the own checks and the IR reports even when the other
fails. ``make signoff`` builds and signs off the base layouts of both
outlines and no ECO, so you sign off the patched layout with its own
configuration after ``make eco``.

``make eco-faults`` shows each stop of steps 3 and 4 failing on a bad
input, on the outline's base layout. It uses two trial edit lists, in
``tests/eco`` for outline A and in ``tests/eco/outline_b`` for outline B:
two spare inverters of one island in series before the D pin of a flop
(``spare_inverter_pair.edit``), which keep the function, and one inverter
alone (``spare_inverter_single.edit``), which changes it.

* The spare check must fail on a list that names an island no layout has
  (``tests/eco/missing_spare.edit``).
* The layout step runs the pair three times with a hook from ``tests/eco``
  that deletes the violation report, removes the wires of a touched net or
  moves a spare by one site, and must stop each time with its own message.
* The equivalence step must prove the pair equal and then fail the single
  inverter, so that it fails for the change and not for a netlist that
  never matched the RTL.

The trial lists hold the net and instance names of one layout, so every new
base layout needs them written again. ``make eco-trial-edits`` writes both
into the outline's folder from the layout's own spares: it takes the island
with two unused inverters that lies nearest a flop of ``ECO_TRIAL_FLOPS``
(``*u_lane.writeback_data*`` by default) whose data net has one driver, a
design cell.

A spare that the ECO puts to use counts as a design cell in every own check
from then on, because the checks set a spare apart only while its outputs
are open. A spare flop is on no scan chain, so an ECO that uses one stitches
it into a chain of the group whose clock it takes. The chain file is traced
from the patched netlist, and the abstract writes the scan definition from
it.

What the block needs from the top level
=======================================

* ``clk``, ``reg_clk`` and ``test_clk`` at the periods above, with the unused
  clocks held low in each mode and ``test_mode`` static.
* A change of ``test_mode`` only while every clock input is low.
* ``rst_n`` and ``reg_rst_n`` driven as in the reset sequence, and a rename
  that drops its credits on every core reset.
* A rename and a load-store unit that keep the rules of the interface
  specification, sections "Rules for rename" and "Load returns".
* Port timing within the budgets above, measured to the block's pins.
* The M7 bands for its own buses and no other use of the block's M7.
* Supply bumps for every instance on the sites of its outline's bump table,
  with the same rail on each site, or a rerun of the IR check with the
  chip's bump sites, and no drop of its own on the block's supply.
* Under the pads that overhang outline B's side edges, no M9 of a neighbour
  on the other rail.
* A tester path to the 16 scan chains and ``test_clk``, with patterns
  generated from the scan definition of the outline's own hand-off.

Outline A and outline B
=======================

Both outlines come from one synthesis and the same stage scripts, and each
outline's own settings lie in ``flow/outlines``. The specification gives
the reasons for outline B's floorplan. These are the differences that a
receiving team sees:

===============================  ================================  ================================
Item                             Outline A                         Outline B
===============================  ================================  ================================
Cell name of the views           ``koshi_iex``                     ``koshi_iex_b``
Die                              176.256 x 111.240 um,             156.384 x 125.280 um,
                                 19,606.7 um2, 1.584 to 1          19,591.8 um2, 1.248 to 1
Pins                             The reference order and places    Outline A's edges, layers and
                                                                   order, in other places
M7 bands                         918 bus tracks, 33.8% of the      918 bus tracks, 38.1% of the
                                 width                             width
Bump sites                       Column 13.128 um and row          Column 3.192 um and row
                                 5.620 um inside the west and      12.640 um inside the west and
                                 south edges, pads over the        south edges, pads over the
                                 north and south edges by 2.38 um  west and east edges by 4.808 um
Scan chains                      Chain 9 headed by the core reset  Outline A's lengths, inversion
                                 synchronizer                      and head of chain 9, with other
                                                                   flops
Timing model                     Insertion 321.8 / 198.0 ps,       Insertion 318.9 / 195.3 ps,
                                 minimum period 963 ps at SS       minimum period 979 ps at SS
Power in the window              120.68 mW                         120.10 mW
Spare cells                      1,036 in 74 islands               1,064 in 76 islands
Sign-off configuration           ``signoff/koshi_iex.toml``        ``signoff/koshi_iex_b.toml``
Build folder                     ``build``                         ``build/b``
Final layout                     Run 30                            Run 31
===============================  ================================  ================================

Sign-off figures and open items
===============================

The whole sign-off run of each outline ended in SIGNOFF PASS with every goal
met, and the project's own checks passed on each, 8 of 8. The macro clock
lead comes from the flow's clock report, which judges it against the window
of each corner in the specification, section "Clock tree".

=================================  =================  =================  =============================
Figure                             Run 30 (A)         Run 31 (B)         Limit or target
=================================  =================  =================  =============================
Checks passed                      28, SIGNOFF PASS   28, SIGNOFF PASS   Every check
Period of ``clk`` at SS            1.000 ns           1.000 ns           At most 1.000 ns
Worst setup slack, every mode, SS  +45.3 ps           +28.0 ps           At least 20 ps
Worst hold slack, SS and FF        +9.0 ps            +9.2 ps            At least 6 ps, the block hold
                                                                         margin beyond the 8 ps
                                                                         uncertainty
Static drop, ``VDD`` / ``VSS``     2.29 / 1.91%       2.12 / 1.92%       2.4%
Power in the four-issue window     120.68 mW          120.10 mW          At most 126.8 mW (A),
                                                                         125.2 mW (B)
Macro clock lead, slow corner      39.6 to 60.6 ps    40.6 to 57.9 ps    35 to 65 ps
Macro clock lead, fast corner      23.5 to 38.5 ps    24.7 to 36.8 ps    15 to 65 ps
=================================  =================  =================  =============================

These deviations remain:

* The macro views are typical only, so paths through the macros, macro
  power and the IR drop are estimates.
* The timing models were read back only by the timer that wrote them.
* The static drop holds for the bump sites of each outline's bump table
  alone. Every instance must be placed on those sites, or the static IR
  check rerun with the chip's bump sites (see `Bump sites`_).
* Outline B's tree is built with outline A's routed rises of the macro
  clock branch, which its settings hold, and its own rises stand only in a
  comment there. Its macro clock lead at SS reaches 57.9 ps, 7.1 ps under
  the window's top. The clock report stops the flow when a layout misses a
  clock target.
* The capture figures come from eight pseudo-random patterns, not the
  chip's test patterns, and the peak current of the capture edge is not
  analysed (run record "Capture power and drop").

Building and checking
=====================

To build the block you need the machine's sign-off command ``signoff``,
OpenROAD, KLayout, Verilator, and the tools that the tools guide names for
synthesis, placement and routing, simulation and equivalence. The cell
libraries are the ASAP7 platform of OpenROAD-flow-scripts under
``FLOW_HOME`` (``/opt/orfs/flow`` by default). The scripts import four
Python packages beyond the standard library, which
``scripts/python_packages.txt`` lists: matplotlib (the drop maps of ``make
ir-reports``), numpy and scipy (the drop split of ``scripts/ir_split.py``,
run by hand), and klayout (the hand-off views of ``make handoff``). ``make
python-deps``, the first step of ``make signoff``, checks them, installs a
missing one with pip, and fails naming any that cannot be installed.

``build/`` is best a link to an empty folder under ``/var/cache``, so that
a checkout starts from an empty build. Each layout stage reruns only when
the content of its inputs changes, and a clean checkout rebuilds every
result.

Every target takes outline A in ``build`` with ``signoff/koshi_iex.toml``
unless you set ``OUTLINE=b``, which takes outline B in ``build/b`` with
``signoff/koshi_iex_b.toml``. Synthesis is shared by both.

Main commands
-------------

========================================  ===================================================================
Command                                   What it does
========================================  ===================================================================
``make ci``                               The test command, which ``.ci/run`` calls: lock, design, bench,
                                          coverage and mutants through the sign-off command; synthesis;
                                          outline A's flow through placement with its floorplan IR and its
                                          floorplan and scan target check; equivalence of the placed
                                          netlist with the RTL; the early sign-off run on the placed
                                          layout; outline B through placement with its floorplan IR and
                                          target check. Each step runs even when one before it fails
``make signoff``                          The Python packages and synthesis, then both outlines side by
                                          side, each from every stage to GDS and views, its whole sign-off
                                          run, the own checks, the IR reports and the macro activity of
                                          the power window. Each outline's output goes to
                                          ``build/logs/signoff_a.log`` or ``signoff_b.log``. A summary of
                                          both is printed at the end, and the command fails when either
                                          outline fails
``make OUTLINE=b signoff-outline``        Outline B's part of ``make signoff``, once synthesis is done
``make``                                  Synthesis and the flow through placement
``make bench``                            The testbench runs that ``design.json`` lists, on the RTL,
                                          through the sign-off command with its lock and design checks
``make mutants``                          The mutant runs of the sign-off command
``make synth``                            Synthesis to ``build/synth/koshi_iex.v``
``make equiv``                            Equivalence of a netlist with the RTL, by default the last
                                          placed netlist of the outline, else the synthesized one
                                          (``EQ_NETLIST`` names another)
``make layout-place``                     The flow through placement, with the placed picture, the
                                          floorplan IR stage and the target check
``make layout``                           The flow through routing, the ECO rounds and their hold report,
                                          GDS, the routed picture, the views, the pin list and pin order
                                          checks, the clock report and the target check on the routed
                                          layout; for outline B also the hand-off views
``make views``                            The hand-off views from the final database, with the abstract
                                          check, the comparison of each model with flat timing and the
                                          integration tables
``make handoff``                          The views copied under the outline's cell name into
                                          ``views/handoff``, each compared with the signed-off view
``make handoff-check``                    The compare alone, on a set already written
``make early``                            The sign-off command's early run on the placed layout
``make slack``                            The sign-off command's slack, electrical and clock checks on the
                                          routed layout
``make signoff-run``                      The whole sign-off run of the outline
``make check-own``                        The project's own checks on the final layout (see `Own checks`_)
``make ir-reports``                       The IR reports of the three modes in the views' ``ir`` folder,
                                          each with a drop map of each net: ``ir_func.rpt`` from the
                                          sign-off run's IR check, ``ir_shift.rpt`` from the shift IR
                                          check and ``ir_capture.rpt`` from the capture IR check
``make macro-activity``                   Every macro's read and write enables and clock in every cycle of
                                          the sign-off run's power window
``make path-classes``                     The worst setup path of each path class and the worst hold of
                                          each mode, at SS and FF, on the routed layout
``make power-split``                      The split of a sign-off run's workload power into macros, clock
                                          network, registers and other logic
``make python-deps``                      The Python packages of the scripts, installed where missing
========================================  ===================================================================

Layout stages
-------------

Each stage writes its database into the outline's flow folder
(``build/flow`` or ``build/b/flow``) and its log into ``logs/`` there, and
reruns only when the content of one of its inputs changes.

========================================  ===================================================================
Command                                   What it does
========================================  ===================================================================
``make floorplan``                        Die, macros, M7 bands, pins and clock root multiplexers, with
                                          every flop swapped for a scan flop
``make pdn``                              The power grid
``make place``                            Placement with the spare islands and the scan chains, writing
                                          ``scan_chains.txt`` and ``spare_cells.txt``
``make ir-floorplan``                     The floorplan IR stage on the placed layout, which stops on a
                                          drop over its limit
``make cts``                              The clock tree
``make route``                            Routing
``make route-eco``                        The ECO rounds of each mode and their hold report
``make finish``                           The final database, DEF, netlist and the GDS with the cells and
                                          macros merged
``make place-picture``                    The picture of the placed layout
``make final-picture``                    The picture of the routed layout
``make clock-report``                     The clock report of each corner, which fails on a missed clock
                                          target
``make check-targets``                    The floorplan and scan target check on the placed layout
``make check-targets-final``              The target check on the routed layout, with the spare islands,
                                          the chains, the hold-fix cells and the standard-cell area
``make check-lef-pins``                   The abstract's pins against the outline's committed list
``make check-pin-order``                  Every edge's pins in outline A's order
``make pin-list``                         The outline's pin list written from its abstract, by hand, once
========================================  ===================================================================

Own checks
----------

``make check-own`` runs each of these on the final netlist and layout, each
even when one before it fails, and prints how many passed. ``make signoff``
runs it on both outlines.

=============================  ==========================================================================
Command                        What it checks
=============================  ==========================================================================
``make check-scan``            Scan shift through every chain with the staggered group clocks, without
                               delays
``make check-scan-timed``      The same with the routed delays at SS and FF
``make check-xreset``          Four-state simulation of the reset and of shift entry, in which no control
                               output may be unknown after reset
``make check-shift-ir``        Shift power and static drop from the scan shift's activity, against 3% a
                               rail and 30% of scan flops switching on one edge
``make check-capture-ir``      Power and static drop of one capture cycle. Pseudo-random patterns from
                               eight seeds are shifted into every chain and captured once each, with
                               every group clock and macro clock as the capture mode gives them, and the
                               capture cycle of the one that clocks the most macros is measured. It
                               fails above 3% drop on either rail
``make check-slvt``            The SLVT share of the layout netlist and the synthesized one, against 28%
``make check-bist-netlist``    Memory BIST over the register port on the final netlist, without delays
``make check-bist-timed``      The same with the routed delays at SS and FF
=============================  ==========================================================================

The timed scan shift and BIST checks annotate the final netlist with the
delays of the final layout and the parasitics of the hand-off views, read at
their late values at the slow corner and their early values at the fast
corner. Any timing check violation fails them, except on the first flop of a
two-flop synchronizer, whose input is asynchronous. The checks on a scan
flop's data, scan and enable inputs count only while that input is selected.

``make ir-reports`` writes the capture report ``ir_capture.rpt`` and its
drop maps ``ir_capture_VDD.png`` and ``ir_capture_VSS.png`` beside
``ir_func.rpt`` and ``ir_shift.rpt``.

Fault runs
----------

A fault run gives a check a bad input and passes only if the check fails on
it for the expected reason.

=====================================  ======================================================================
Command                                Bad inputs
=====================================  ======================================================================
``make check-own-faults``              Each own check on its bad input in ``tests/cases``, the capture IR
                                       check's ``make check-capture-ir-fault`` among them
``make flow-faults``                   The ECO hold report on a block hold margin of 30 ps, the clock report
                                       on each of its targets, the abstract check on a closed band, the
                                       model comparison on a changed model, and the floorplan IR stage at a
                                       limit of 2%
``make census-faults``                 The hold-cell census, the area target, the power split, the pin list
                                       check and the pin order check, each on its bad input
``make check-targets-fault``           The target check on a placed layout with ``reg_ack`` on the north edge
``make check-targets-spares-fault``    The target check on a spare list that keeps six islands
``make check-targets-outline-fault``   The target check on outline settings with an aspect of 1.3 and 960 M7
                                       bus tracks
``make check-spares-fault``            The spare cell stage with the islands set too far apart
``make handoff-fault``                 The hand-off compare on a changed timing value and on a moved wire
``make macro-activity-fault``          The macro activity check on a read enable at half duty
``make python-deps-fault``             The package check on a package that cannot be installed
``make eco-faults``                    Each stop of the ECO stage (see `Metal-only ECO on spare cells`_)
=====================================  ======================================================================

ECO commands
------------

==========================================  =============================================================
Command                                     What it does
==========================================  =============================================================
``make eco ECO_NAME=NAME``                  A metal-only ECO on the spare cells of the outline's final
                                            layout, with its equivalence proof, views, checks and IR
                                            reports (see `Metal-only ECO on spare cells`_)
``make spare-eco SPARE_ECO_EDITS=FILE``     The rewiring and routing step alone, on the outline's
                                            ``6_final.odb`` (``SPARE_ECO_DB``) into ``build/spare_eco``
                                            (``SPARE_ECO_OUT``)
``make eco-trial-edits``                    The trial edit lists of ``make eco-faults``, written from the
                                            outline's own spares
==========================================  =============================================================

Repository
----------

==========================  ====================================================================
Folder                      Contents
==========================  ====================================================================
``rtl/``                    The RTL, one module per file
``tb/``, ``model/``         The testbench, the macro model and the reference model;
                            ``tb/netlist/`` holds the netlist benches of the own checks
``tests/``                  Bad inputs of the fault runs (``tests/cases``), the ECO stage's
                            trial edits (``tests/eco``) and the capture bench
                            (``tests/netlist``)
``doc/``                    The specification (``plan.rst``), the interface specification,
                            these notes, the design review and the release notes
``constraints/``            SDC for the func, shift and capture modes and for the flow
``flow/``                   Floorplan, power grid, scan, placement, clock tree, routing, ECO
                            and view scripts, with ``flow/settings`` by stage and
                            ``flow/outlines`` for each outline's own settings
``scripts/``                The project's own checks, the IR reports and the hand-off renaming
``tools/``                  Everything that names a particular tool
``signoff/``                Sign-off configurations, locked limits and pin lists
``runs/``                   The runs table, the run records, the layout pictures of both
                            outlines and the drop maps
==========================  ====================================================================
