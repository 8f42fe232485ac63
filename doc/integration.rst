=============================
Koshi-IEX integration notes
=============================

Koshi-IEX is handed to the chip as one flat hard block, ``koshi_iex``, in
ASAP7. It needs three clocks, two resets, a supply grid fed from bumps above
it, and a third of its M7 tracks are left to the top level. These notes list
what the top level must provide and what it receives. The behaviour at the
ports is given in the interface specification, and the floorplan and clock
structure in the specification.

Clocks
======

============  ========  ===========================  ==========================
Clock         Period    Source                       Pin
============  ========  ===========================  ==========================
``clk``       1.111 ns  The core clock of the chip,  North edge, centre
                        the clock of rename and the
                        load-store unit
``reg_clk``   10 ns     The register-port master,    West edge
                        asynchronous to both others
``test_clk``  2.5 ns    The tester, through the      West edge
                        chip's test access
============  ========  ===========================  ==========================

Inside the block each root passes a clock multiplexer and a clock gate. The
multiplexer is plain logic, because the PDK has no clock multiplexer cell,
and it keeps a consensus term through which the unselected clock reaches
the root. You must therefore hold the unused clock inputs low in each mode.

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
clock is stopped.

The ``clk`` port budgets hold against the mean clock arrival at the block's
port registers. The top level may spend up to 445 ps of the cycle before the
dispatch inputs and 555 ps before the load-return inputs, and it has 500 ps
after the result and completion outputs and 445 ps after ``disp_credit``.
The register port has 5 ns on each side of ``reg_clk``. Every input goes
straight into a register and every output leaves one.

Reset sequence
==============

Both resets are asynchronous inputs, synchronized inside the block. Their
minimum lengths and what each does are given in the interface
specification, section "Resets".

1. Start ``clk`` and ``reg_clk`` and hold ``test_mode`` and ``scan_en`` at 0.
2. Hold ``rst_n`` and ``reg_rst_n`` low together for at least 50 ns.
3. Release them in either order. ``ENTRY_LIMIT`` is then ``DEPTH``.
4. Let rename start from zero credits. The first credits appear on
   ``disp_credit`` in the second cycle after the core leaves reset.

Rename must drop every credit it holds whenever ``rst_n`` is asserted. To
run the memory BIST, write ``ENTRY_LIMIT`` to 0, reset the core with
``rst_n`` alone, and then write ``BIST_CONTROL``.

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

The block has 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chains ``4g`` to ``4g+3`` form group ``g``. In shift the block's own phase
counter clocks group ``g`` on ``test_clk`` edges ``4k+g``, so each group
shifts at 100 MHz and the first shift edge after ``scan_en`` rises always
clocks group 0. Each flop has only a QN output, so the shifted bit inverts at
every stage, and the file below gives the inversion of each chain by its
length. The phase counter is the only register that is on no chain.

The hand-off carries ``scan_chains.txt``, written by placement. It starts
with comment lines (``#``), then one ``group`` line per group naming its
chains and the clock gates that feed it, then for each chain a line
``chain NUMBER group GROUP length LENGTH in PORT out PORT`` followed by its
flop instances, one a line, from scan in to scan out. Generate the test
patterns from this file. No chain ends on a synchronizer flop.

M7 bands
========

The top level takes a third of the M7 tracks for load-store buses that cross
the block. The block therefore keeps vertical M7 routing blockages over the
full height of the die, which together cover a third of its width, and no
band is wider than 20 um. The bands carry no wire of the block and appear in
the LEF abstract as M7 obstructions, which give their exact positions. You
may route north-south buses in them. The M7 outside the bands carries the
block's signals and the via stacks of its power grid, and must not be used
by the top level.

Power and bumps
===============

The block has one supply pair, ``VDD`` and ``VSS``. Its grid runs from M1 and
M2 rails through M5 and M6 straps and M7 via stacks to M8 and M9 straps, and
M8 and M9 carry power only. The IR analysis feeds each rail from supply bumps
on a 50 um grid with ``VDD`` and ``VSS`` alternating, offset by half a pitch
from the core centre in both directions, each through a 16 um landing pad on
M9. The macro columns stand under those bump columns. If the chip's
bump map differs from this grid, the static IR check must be rerun with the
chip's bump sites, because the block takes the whole IR limit of the
specification.

Hand-off views
==============

``make views`` writes the views of the routed block into
``build/flow/views``.

=================  =========================================  ================
View               File                                       Corner or mode
=================  =========================================  ================
Layout             ``6_final.gds``
Abstract           ``koshi_iex.lef``
Timing model       ``koshi_iex_slow.lib``,                    Slow and fast
                   ``koshi_iex_fast.lib``
Netlist            ``6_final.v``, with scan chains
Parasitics         ``koshi_iex_slow.spef``,                   Slow and fast
                   ``koshi_iex_fast.spef``
Constraints        ``func.sdc``, ``shift.sdc``,               One per mode
                   ``capture.sdc``
Top constraints    ``koshi_iex.sdc``                          ``func``
Chains and groups  ``scan_chains.txt``
=================  =========================================  ================

``koshi_iex.sdc`` is the functional constraints without the port driving
cells, because the timing model would otherwise count that driver into every
arc from a port. ``flow.sdc``, which the layout flow uses, is copied as
well. The macro Liberty of the PDK is typical only, so every figure in the
timing model that passes a macro is an estimate.

What the block needs from the top level
=======================================

* ``clk``, ``reg_clk`` and ``test_clk`` at the periods above, with the unused
  clocks held low in each mode and ``test_mode`` static.
* ``rst_n`` and ``reg_rst_n`` driven as in the reset sequence, and a rename
  that drops its credits on every core reset.
* A rename and a load-store unit that keep the rules of the interface
  specification, sections "Rules for rename" and "Load returns".
* Port timing within the budgets above, measured to the block's pins.
* The M7 bands for its own buses and no other use of the block's M7.
* Supply bumps on the grid above, or a rerun of the IR check with the chip's
  bump sites.
* A tester path to the 16 scan chains and ``test_clk``, driven from the
  chain file of the hand-off.
