=========================
Koshi-IEX specification
=========================

Koshi-IEX is the integer issue-and-execute slice of an out-of-order server
core. Rename sends it up to four 96-bit micro-ops a cycle over a credit link.
The slice holds them in one compacting, age-ordered issue queue, issues up to
four a cycle to four 64-bit ALU lanes, and drives four result buses and four
completion buses. Two load-return ports write load data into the register
file and wake the load's dependents.

The block is built flat in ASAP7 and runs ``clk`` at 1 GHz (1.000 ns at SS,
0.63 V, 100 C). It holds about 48,000 standard cells and twelve
``fakeregfile_64x64`` macros (64 words of 64 bits, one read and one write
port). The top module and the only level is ``koshi_iex``. Widths, field
positions, function codes and register addresses are defined once in the
package ``koshi_pkg``, and the RTL takes every such number from it.

One netlist is laid out in two outlines. Outline A, 176.256 by 111.240 um
(1.6 to 1), is the main layout. Outline B, 156.384 by 125.280 um (1.25 to 1
at the same area), serves a core floorplan that gives the block less width.
Both have the same function, clocks, modes, scan chains and port budgets.
They differ in the floorplan alone (see `Floorplan`_), and their layout
figures follow from it.

Function
========

The four lanes form two clusters. Lanes 0 and 1 are cluster 0, lanes 2 and 3
are cluster 1, so lane ``L`` is in cluster ``L >> 1``. The 256-entry physical
register file is held twice, one copy per cluster, and each copy is split into
four banks of 64 registers. Bank ``b`` holds the registers whose tag has
``tag[7:6] = b``, at row ``tag[5:0]``. Lane ``b`` owns the write port of bank
``b`` in both copies, so a micro-op runs on the lane given by the bank of its
destination, ``dst[7:6]``. Rename allocates at most one destination per bank
in a cycle, so a dispatch group has at most one micro-op per lane.

Each lane keeps the payload of its waiting micro-ops (function, immediate,
reorder-buffer index) in its own payload macro. The queue holds only tags,
ready bits and state in flops. Each cycle every lane picks the oldest ready
entry of its lane, so up to four instructions issue a cycle. The slice
sustains four issues a cycle on independent work without bank conflicts.

The ALU operations are listed below. Operand A is ``R[src1]`` when
``src1_use`` is 1, else 0. Operand B is the sign-extended immediate when
``imm_use`` is 1, else ``R[src2]`` when ``src2_use`` is 1, else 0. Every
operation is 64 bits wide.

========  =========  =========================================================
Code      Name       Result
========  =========  =========================================================
0         ADD        A + B, status bit 0 set on signed overflow
1         SUB        A - B, status bit 0 set on signed overflow
2         AND        A and B
3         OR         A or B
4         XOR        A xor B
5         SLL        A shifted left by B[5:0]
6         SRL        A shifted right logically by B[5:0]
7         SRA        A shifted right arithmetically by B[5:0]
8         SLT        1 if A < B as signed numbers, else 0
9         SLTU       1 if A < B as unsigned numbers, else 0
10 to 63  undefined  0, status bit 1 set
========  =========  =========================================================

Status bit 0 is 0 for every function other than ADD and SUB.

Micro-op
========

A micro-op is 96 bits. Bits 31:0 are the header, which the queue keeps in
flops. Bits 95:32 are the payload, written as one 64-bit word into the
payload macro of the micro-op's lane.

=====  =============  ========================================================
Bits   Field          Meaning
=====  =============  ========================================================
7:0    ``dst``        Destination physical register. ``dst[7:6]`` is the lane.
15:8   ``src1``       First source tag
23:16  ``src2``       Second source tag
24     ``src1_use``   Operand A is ``R[src1]`` when 1, else 0
25     ``src2_use``   Operand B is ``R[src2]`` when 1 and ``imm_use`` is 0
26     ``dst_write``  The micro-op writes ``dst``, broadcasts ``dst`` at its
                      pick and drives ``res_*``. When 0 it writes nothing and
                      broadcasts nothing.
27     ``load``       Load marker (see `Load markers`_)
28     ``imm_use``    Operand B is the sign-extended immediate. ``src2`` is
                      then neither waited for nor read.
31:29  reserved       Ignored
37:32  ``func``       Function code (payload bits 5:0)
39:38  reserved       Stored in the payload macro and ignored
47:40  ``rob``        Reorder-buffer index (payload bits 15:8), returned on
                      ``cmp_rob``
63:48  reserved       Stored in the payload macro and ignored
95:64  ``imm``        32-bit immediate (payload bits 63:32)
=====  =============  ========================================================

A source is *used* when it is ``src1`` with ``src1_use`` set, or ``src2`` with
``src2_use`` set and ``imm_use`` clear. Only used sources are waited for and
read. A micro-op with ``load`` clear completes on ``cmp_*`` in its WB cycle,
and with ``dst_write`` set it also drives ``res_*`` in that cycle.

Load markers
------------

A micro-op with ``load`` set marks the destination that a load will fill
later. At IN it clears the ready bit of ``dst`` in the ready table, as every
micro-op with ``dst_write`` or ``load`` does. It takes no queue entry and no
payload slot, broadcasts nothing, writes nothing and never completes on
``cmp_*``. Its credit is released at IN. Only the load return sets the ready
bit of ``dst`` again, so every dependent waits for the load data. Without the
marker a dependent dispatched before the load returns would find the old
register ready and read its stale value.

Pipeline
========

Cycle ``n`` is the cycle in which a micro-op is on the dispatch port.

=====  =====  ================================================================
Cycle  Stage  Work
=====  =====  ================================================================
n      DP     Micro-op on the port, captured in the port registers at the end
              of n
n+1    IN     Ready lookup with this cycle's wakeups and kills, insertion at
              the queue tail, payload macro write, ``dst`` ready bit cleared
n+2    IS     Wakeup and select. The picked entry's ``dst`` is broadcast.
n+3    RF     Bank arbitration and replay decision. Payload and bank read
              addresses are sampled by the macros at the end of n+3.
n+4    OP     Macro data, crossbar and bypass into the operand registers,
              immediate select
n+5    EX     Bypass at the ALU inputs, ALU, result register loaded at the end
              of n+5
n+6    WB     ``res_*`` and ``cmp_*`` driven from registers. The own cluster's
              bank write and transfer register 1 are loaded at the end of n+6.
n+7           The other cluster's bank write, from transfer register 1,
              sampled at the end of n+7
=====  =====  ================================================================

Latency is the cycle on the result or completion bus minus the cycle on the
dispatch port. It is 6 for a micro-op with ready sources and no conflict, and
7 for a same-bank pair. The requirement is at most 7, so no stage can be
added. A micro-op that is replayed or waits for a source, and a same-bank
pair that waits for a load hold (see `Same-bank pairs`_), takes longer by the
cycles it spends waiting.

Wakeup and select
=================

Each lane's picker takes the oldest ready entry of its lane that is not
already picked and waiting for its RF decision. Age is queue position. The
queue compacts every cycle. Entries that leave are removed, older entries keep
the lower positions, and up to four new entries are appended at the tail in
slot order. The pickers are therefore priority encoders from position 0.

A picked entry broadcasts its ``dst`` in its IS cycle when ``dst_write`` is
set (a same-bank pair one cycle later, see `Same-bank pairs`_). Each used source of every entry compares against six tags, the four lane
tags and the two load-return tags. A load-return tag counts as a tag of lane
``tag[7:6]``. The cluster of the broadcasting lane decides when the match
takes effect:

* A match with a lane of the entry's own cluster in cycle k sets the ready bit
  at the end of k, so the entry can be picked in k+1.
* A match with a lane of the other cluster in cycle k sets a delayed bit at
  the end of k. The delayed bit becomes the ready bit at the end of k+1, so
  the entry can be picked in k+2. This is the cycle in which the result
  reaches the other cluster.

The ready lookup at IN applies the same rule. A micro-op whose source matches
a broadcast from its own cluster in its IN cycle can be picked in its IS
cycle, and one that matches the other cluster a cycle later. The lookup treats
the destinations of older slots of its own group as not ready, and reads the
ready table as it stood before this group's own clears.

Loop budget
-----------

The broadcast tag must reach every comparator and all four pickers in one
cycle. The loop's own delay, cells and wires, must fit in the period less
the setup uncertainty (33 ps), the goal of +20 ps, about 20 ps of 5% late
and early derate on the clock paths that launch and capture do not share
(about 200 ps of tree below the core root), and the skew between its
registers. The loop's worst path starts in register read (RF stage) and
ends in the queue, which lie in different scan groups whose gates part below
the root. With 30 ps allowed for that skew and the 5% late derate on the
loop itself, the loop may take (1,000 - 33 - 20 - 20 - 30) / 1.05 = 854 ps.
Synthesis maps its critical cones to LVT and SLVT cells, well inside the
limit of 28% SLVT cells, and the path-class report of the routed layout
(``make path-classes``) judges it (see `Budgets`_).

Each picker is a tree of two-input nodes that carries the winning entry's
valid bit and ``dst`` to the root, so selection and the tag multiplexer share
five levels at 32 entries. Forty entries need a sixth level and add about
90 ps, more than the loop keeps in either outline, so the depth is at most
32. The comparators act on the entries' next positions, with tags and ready
bits shifted by the compaction selects first, to keep compaction off the
loop. The queue's tag and ready registers share one scan group, so the loop
has a common clock path.

Bypass
======

A macro read and a write of one row on one edge return an undefined word (the
project's macro model returns X). Every result is therefore held in a bypass
register until a bank read returns it. For a producer whose EX cycle is ``e``,
a consumer takes the value as follows.

=============  =================  ============================================
Consumer       Consumer EX cycle  Source of the operand
=============  =================  ============================================
Own cluster    e+1                Result register, at the ALU input
Own cluster    e+2, e+3           Result or writeback register, at OP (the
                                  bank word is stale or undefined)
Own cluster    e+4 and later      Bank
Other cluster  e+2                Transfer register 1, at the ALU input
Other cluster  e+3, e+4           Transfer register 1 or 2, at OP
Other cluster  e+5 and later      Bank
=============  =================  ============================================

The ALU, its input multiplexer and the result register form the second
one-cycle loop. Its registers share one cluster's scan group, and it has the
budget of the wakeup loop (see `Loop budget`_). The transfer registers carry
256 bits (two lanes of 64 bits each way) across the queue.

Register read, replay and kill
==============================

Each cluster's copy has one read port per bank. In RF each picked instruction
requests the banks of its used sources, with one read when ``src1`` equals
``src2``. For each bank of each copy the oldest requester (lowest queue
position) wins, and this includes the second read of a same-bank pair. An
instruction that loses any read is replayed. A picked instruction that a kill
has marked for replay still requests its banks in its RF cycle, except a
same-bank pair that waits for a load hold, which requests none (see
`Same-bank pairs`_). The oldest
ready entry therefore never loses a bank, which guarantees progress.

A replayed instruction returns to waiting and keeps its queue entry and its
payload slot. It can be picked again from the cycle after its RF cycle. When
it has ``dst_write`` set, its ``dst`` is killed in its RF cycle. A kill of a
tag in cycle k does the following:

* It clears the matching ready bits in the queue and the ready table.
* It clears the matching delayed bits, so they never turn ready.
* It overrides any wakeup of the same tag in cycle k, in the queue, the
  delayed bits, the ready table and the IN lookup.
* It replays every instruction picked in cycle k that has a used source equal
  to the tag. That instruction clears its ready bit for the tag and keeps its
  other ready bits.

An entry leaves the queue only when its pick is confirmed, that is when every
read it needs has been won. Replays never lose an entry. A confirmed entry
stays one cycle in a leaving state, because the compaction selects are
registered, and is removed at the end of the cycle after its confirm. Its
credit and payload slot are released at the confirm. The occupancy still
stays within the queue depth (``DEPTH``), because the credit released at a
confirm in cycle k is granted in k+1, used by rename in k+2 at the earliest,
and its micro-op is inserted at the end of k+3.

Same-bank pairs
---------------

A same-bank pair is an instruction whose two used sources are different
registers of one bank. It reads ``src1`` in its first RF cycle ``f`` and
``src2`` in f+1, and its OP, EX and WB cycles are f+2, f+3 and f+4. Picked in
cycle c, it has f = c+1 unless a load holds its lane then (below). Its lane
picks nothing from c+1 to f, even when the pair is replayed in f. The pair
broadcasts its ``dst`` in f, and its result slot in the lane is that of an
instruction picked in f. It keeps its entry until its second read is won and
then leaves.

A load return captured at the end of a cycle holds its lane in the next one
and takes the result slot of that cycle. A pair whose lane is held in what
would be its first RF cycle therefore waits in RF: it requests no bank, keeps
its entry and its RF stage, and its ``dst`` is killed in that cycle as for a
replay, the kill overriding its broadcast. It makes its first read in the
first cycle in which its lane is not held. A pair that waits ``k`` cycles
reaches the buses ``k`` cycles later, and waiting counts no replay. It
completes as long as its lane has one cycle without a load hold: with loads
every second cycle on its lane, a pair on the dispatch port in n waits one
cycle and is on the buses in n+8.

If either read loses, the pair is replayed and its ``dst`` killed in that
cycle. A loss in f meets the broadcast in the same cycle, and the kill
overrides it. A loss in f+1 kills the tag one cycle after its broadcast, as
for any replay. A same-bank pair counts as a bank conflict for the throughput
target.

The word of ``src1`` is on the bank output in f+1. The lane passes it through
the bypass into operand register A in that cycle and through the bypass again
in the pair's OP cycle (f+2). The second pass covers a write of the same row
that met the early read. A load in its OP cycle in f+1, which a load hold in
f-1 brings, moves its word through operand register B with A masked at the
ALU input, so the parked word can enter A in that cycle.

Load returns
============

A load return on port ``p`` valid in cycle ``r`` is captured at the end of
``r``. In r+1 its tag is broadcast as a tag of lane ``tag[7:6]`` and sets the
ready table bit, and that lane picks nothing (lane hold). The load then flows
through the lane like an instruction picked in r+1. It reads no bank in RF
(r+2), its data enters at OP (r+3) as the operand of a move, it passes EX in
r+4, drives ``res_*`` with its tag and data in WB (r+5) without
``cmp_valid``, and the other copy is written at the end of r+6. Its consumers
use the bypass windows above with ``e = r+4``. Loads are never replayed or
killed.

The two ports never return to one bank in a cycle in correct use. If they do,
port 0 is taken, port 1 is dropped with no wakeup and no write, and a protocol
error is counted.

Dispatch and credits
====================

The four dispatch slots are in program order, slot 0 oldest. The slice counts
*credits outstanding*, the credits it has sent minus the credits released. A
micro-op releases its credit when its entry leaves the queue, or at IN for a
load marker or a dropped micro-op. Each cycle the slice sends
``min(7, limit - outstanding)`` credits, or 0 when that is negative, where
``limit`` is ``ENTRY_LIMIT``. It sends none while the core is in reset or BIST
is active. Rename may send one micro-op per credit it holds in any later
cycle. Micro-ops beyond the credits that rename holds are dropped, youngest
first, and take no credit. Two micro-ops for one lane in a group keep the
older one and drop the younger, which takes a credit and releases it at IN.
A load marker counts as a micro-op of lane ``dst[7:6]`` for this rule. Both
cases count protocol errors. The exact cycle rules are given in
the interface specification, section "Dispatch and credits".

A micro-op that is picked at once releases its credit in RF, and the credit
is back on ``disp_credit`` in n+4. Lowering ``ENTRY_LIMIT`` below the count
withholds credits until the count falls below the new limit. Because the count
starts at 0 after a core reset, rename starts with no credits and needs to
know nothing about the depth. The first credits appear in the second cycle
after the last cycle of the core reset, up to 7 a cycle until the limit is
reached.

Credit loop depth
-----------------

The slice's part of the credit loop is 4 cycles (port in n, credit out in
n+4). A rename that registers ``disp_credit`` and sends in the cycle after
that adds 2 cycles, so the round trip is 6 cycles. At four micro-ops a cycle,
4 x 6 = 24 credits are in the loop, so 24 entries only just sustain four
issues a cycle. One more rename stage makes the round trip 7 cycles and needs
28 entries. The depth is therefore at least 28 and, by the wakeup loop, at
most 32. ``DEPTH`` is a parameter of the top module with an accepted range
of 24 to 40. The trial synthesis at depths 28, 30 and 32, whose cell counts,
flop counts and loop slacks are given in the run record "Queue depth trial
synthesis", chooses the depth nearest to 48,000 cells: depth 30 gave 47,926 cells, 0.2%
under the estimate, against 51,618 at 32 and 47,052 at 28. The queue depth
``DEPTH`` is therefore 30 (``DEPTH_DEFAULT`` in the package), which leaves two
entries above the 28 that one more rename stage needs.

Ready table
===========

The ready table holds one bit per physical register (256 bits). It is read by
the IN lookup and kept up to date by every broadcast, kill and IN clear. In
one cycle a kill or an IN clear of a tag wins over a wakeup of the same tag.
A load return must therefore not be broadcast in the IN cycle of its own
marker, and the interface specification states this as a rule for the load
source.
After a core reset every bit is 1. The register contents are undefined until
written, because the macros are not reset.

Macros
======

==========================================  =====  ===========================
Instances                                   Count  Use
==========================================  =====  ===========================
``g_payload[0].u_payload`` to               4      Payload of lane L, written
``g_payload[3].u_payload``                         at IN, read at RF, slot
                                                   freed when the entry leaves
``g_copy[0].g_bank[0].u_bank`` to           4      Register file copy 0, read
``g_copy[0].g_bank[3].u_bank``                     by lanes 0 and 1, written
                                                   by every lane and by loads
``g_copy[1].g_bank[0].u_bank`` to           4      Register file copy 1, read
``g_copy[1].g_bank[3].u_bank``                     by lanes 2 and 3, written
                                                   by every lane and by loads
==========================================  =====  ===========================

Every macro sits behind the wrapper ``koshi_macro`` (the macro itself is
``u_ram`` inside it), which also holds the BIST multiplexer and the macro's
own clock gate. The multiplexer is an AND-OR with one gate a bit, because
the BIST controller drives zeros on its side while it is inactive. The
clock gate passes ``mclk`` only in cycles that read or write the macro, the
BIST's accesses included, because the macro's clock pins take most of its
power at every edge and a disabled edge changes nothing in it. The read
address and enable are sampled at the ``rclk`` rise and the data is valid
218 ps later and held until the next read. The write is sampled at the
``wclk`` rise. The write mask is driven all ones. The kit's Liberty for the
macro is typical only, so every macro path carries a 10% derate, and every
figure that rests on that model is an estimate. The project writes its own
macro model with the Liberty's pins, which returns X for a read and a write
of one row on one edge.

Memory BIST
===========

One controller tests all twelve macros in parallel at the core clock. Every
macro gets the same read and write commands, so every macro should return the
same word on every read. The controller runs March C- with data backgrounds
from a pattern LFSR, compares every read with its expected word, and folds
every word read into a 64-bit signature register (MISR).

Data backgrounds
----------------

The background of row ``a`` (0 to 63) is ``B(a) = F^a(SEED)``, where
``SEED`` is ``64'h0123_4567_89AB_CDEF`` and ``F`` is one step of a 64-bit
Fibonacci LFSR that shifts toward the most significant bit::

    F(p) = { p[62:0], p[63] ^ p[62] ^ p[60] ^ p[59] }

Its characteristic polynomial is x^64 + x^4 + x^3 + x + 1, which is
primitive. The "0" data of row ``a`` is ``B(a)`` and the "1" data is
``~B(a)``. The LFSR steps forward in ascending elements and backward (the
exact inverse of ``F``) in descending elements, and is loaded with ``B(0)`` or
``B(63)`` at the start of each element, so row ``a`` sees ``B(a)`` in every
element. The seed is non-zero and fixed, as the LFSR / PRBS - RTL
Implementation Notes advise in section 1 (Internal State and Initialization)
and section 5 (Avoiding Lock-Up Conditions). The Fibonacci form is chosen
because the pattern register steps once per row, every second cycle, and its
single feedback gate is far from critical (section 2, Fibonacci vs Galois RTL
Structures).

March elements
--------------

=======  =====  ===================  ============  ===========================
Element  Order  Operations on row a  Read expects  Write data
=======  =====  ===================  ============  ===========================
M0       up     write 0                            ``B(a)``
M1       up     read 0, write 1      ``B(a)``      ``~B(a)``
M2       up     read 1, write 0      ``~B(a)``     ``B(a)``
M3       down   read 0, write 1      ``B(a)``      ``~B(a)``
M4       down   read 1, write 0      ``~B(a)``     ``B(a)``
M5       up     read 0               ``B(a)``
=======  =====  ===================  ============  ===========================

"Up" is a = 0 to 63 and "down" is a = 63 to 0. Every row of every element
takes two core cycles, a read cycle and then a write cycle. The read cycle of
M0 and the write cycle of M5 issue nothing. In the write cycle the macros'
outputs hold the words of the read issued in the cycle before, and these
twelve words are compared and folded at the edge that ends the write cycle. A
read and a write therefore never share an edge, not even on different rows.
A run takes 6 x 64 x 2 = 768 cycles.

Compare and signature
---------------------

If any bit of any of the twelve words differs from the expected word, the fail
flag is set. The signature step ``A`` is a Galois shift with the same
polynomial::

    A(m) = { m[62:0], 1'b0 } ^ (m[63] ? 64'h1B : 64'h0)

At each of the 320 reads of M1 to M5, in the order issued, the twelve words
``w0`` to ``w11`` (payload macros of lanes 0 to 3, then copy 0 banks 0 to 3,
then copy 1 banks 0 to 3) are folded as if one word were folded per step::

    m' = A^12 m ^ A^11 w0 ^ A^10 w1 ^ ... ^ A w10 ^ w11

This equals ``m = A(m) ^ w[i]`` for i = 0 to 11 in order. Folding the twelve
words in one step by rotating each one differently would not do, because
rotation leaves an all-ones error unchanged, and two macros that return the
same whole-word error would cancel. Under a constant background a stuck
row-address bit gives exactly such an error. With a separate power of ``A``
for each macro, equal errors in two macros cannot cancel. The LFSR Applications note, section
"Built-In Self-Test: Patterns in, a Signature Out", gives the aliasing
probability of an N-bit signature as about 2^-N, which is negligible at 64
bits.

The signature is 0 after the accepted start and after a core reset. With
fault-free macros a run ends with the signature ``64'h6F0B_529B_15D0_A6ED``
and the fail flag clear. The reference model computes the same value. A run
leaves the register file and payload contents undefined for functional use.

Start and status
----------------

You start a run by writing 1 to bit 0 of ``BIST_CONTROL``. The start is
accepted only when the slice is idle and no run is busy, and otherwise it is
refused. Idle means that no credit is outstanding, none is granted in that
cycle, the queue is empty, nothing is in IS or RF, and nothing is in the
execute pipeline or the load pipe. You reach the idle state by writing
``ENTRY_LIMIT`` to 0 and then resetting the core. From
the accepted start until the macros are back in functional use, no credit is
sent, whatever ``ENTRY_LIMIT`` or a register-port reset does. Without that
rule a dispatch during the run would queue an entry whose payload write the
BIST multiplexer discards. The cycle rules and the status bits are given in
the interface specification, section "Memory BIST".

Clocks and resets
=================

================================  ========  ==================================
Clock                             Period    Use
================================  ========  ==================================
``clk``                           1.000 ns  Core logic and every macro
``reg_clk``                       10 ns     Register port, asynchronous to
                                            ``clk`` and ``test_clk``
``test_clk``                      2.5 ns    Scan shift and capture
``shift_clk0`` to ``shift_clk3``  10 ns     Group clocks in shift, defined for
                                            timing only
================================  ========  ==================================

The core root is ``test_mode ? test_clk : clk`` and the register-port root is
``test_mode ? test_clk : reg_clk``, each through the clock multiplexer
wrapper. The PDK has no clock multiplexer cell, so the wrapper holds plain
logic, which cannot glitch in use because ``test_mode`` is static.
Synthesis maps it to a product of three sums, the third the consensus of the
two clocks. That term holds the root still while ``test_mode`` changes with
both clocks stopped low, so it is kept. It also brings the clock to the root
on a second pin with another delay, and the timer would take the fast pin
for every launch and the slow one for every capture. The constraints
therefore disable that term's arcs, so each clock is timed through one pin
of the cell. Each mode's constraints hold the unselected clock at 0 and the
top level must hold it low.

The core root feeds the four group clock gates and the macros' root gate,
and the register-port root feeds a gate of its own. Every clock gate is the
SLVT cell ``ICGx1_ASAP7_75t_SL`` behind the clock-gate wrapper, and the
layout sizes each macro's own gate up (see `Clock tree`_).

============  ================================================================
Clock         Registers
============  ================================================================
``gclk[0]``   Cluster 0 datapath and the control block (core side of the
              register port, settings, counters, BIST)
``gclk[1]``   Issue queue (tags, ready and delayed bits, pickers)
``gclk[2]``   Dispatch, credits, ready table, RF stage, load tags and the
              ``clk`` reset synchronizers
``gclk[3]``   Cluster 1 datapath and the load data registers
``reg_gclk``  The ``reg_clk`` side of the register port, enabled with group 0
``mclk``      The twelve macros' own gates (see `Macros`_), stopped in shift
============  ================================================================

Functional clock gates are instantiated through the clock-gate wrapper with
their test enable tied to ``scan_en``. The group gates, the macros' root and
own gates and the register-port gate have their test enable tied to 0.

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are
asynchronous inputs. Each is synchronized by two flops in its own domain, and
``reg_rst_n`` is also synchronized into ``clk`` for the settings and the core
side of the register port. The synchronizers have no asynchronous reset,
because no ASAP7 scan flop has one, and every register has a synchronous
reset or none. The core side of the register-port handshake is reset only by
the register-port reset, so a request that meets a core reset waits and is
performed once afterwards. The register-port crossings and the reset inputs
are bounded by one core period, 1,000 ps. What each reset does, its minimum
length and the behaviour of every port around it are given in the interface
specification, section "Resets".

Modes
=====

===========  =============  ===========  =====================================
Mode         ``test_mode``  ``scan_en``  Clocks
===========  =============  ===========  =====================================
``func``     0              0            ``clk`` and ``reg_clk``
``shift``    1              1            ``test_clk``, one group on each edge,
                                         macros stopped
``capture``  1              0            ``test_clk`` on every register, and
                                         on every macro whose own gate is
                                         enabled
===========  =============  ===========  =====================================

``test_mode`` is static within a test. An ASAP7 clock gate whose enable or
test enable is held at 1 passes no edge in the timer used by the flow. The
flow's constraints therefore leave ``test_mode`` and ``scan_en`` free, and
only the sign-off modes set them by case analysis. ``capture`` leaves
``scan_en`` free as well, as a ``test_clk`` input with the test ports' budget
of 0 to 500 ps, so that its fall before the capture edge and its rise before
the first shift edge are timed at SS and FF. The flow fails on any unclocked
register.

Scan
====

Every register except the shift phase counter (``u_clock.phase``) is on one
of 16 scan chains. The counter stays a plain flop because it sequences the
group clocks while the chains shift, and it is cleared whenever ``scan_en``
is 0. The unused spare flops are on no chain either (see `Spare cells`_).
Chains ``4g`` to ``4g+3`` form group ``g`` and carry exactly the registers of
``gclk[g]``, with the register-port registers in group 0. The layout stitches
the chains by location inside each group. In the RTL ``scan_in`` is unused and
``scan_out`` is tied to 0.

One chain is headed by the core reset synchronizer's output stage
(``u_core_rst_sync``), at the place where a shift of zeros leaves it holding
the core in reset. The capture edges after such a shift then reset the core,
so what a shift leaves in the pipelines never reaches a result or a
completion in the first cycles of the next core reset. A test that shifts
other values into that stage must apply the core reset before it relies on
the outputs.

Every chain ends on a register with a synchronous reset, and never on a
synchronizer flop, so that ``scan_out`` is known in func mode once the
resets have acted. The layout picks that register after detailed placement
and only rewires the links through it, because reordering the chains before
the timing-driven placement moved cells and cost setup at global route. For
a chain that does not already end on such a register, it takes the one of
the group that adds the least wire between the chain's last flop and its
``scan_out`` path, from the same chain or from a longer chain of the group,
so the chains of a group still differ by at most one flop.

=========== ===================================================================
Mode        ``scan_out[c]`` shows
=========== ===================================================================
``func``    The last register of chain ``c``, or its complement. It is known
            from the first cycle out of reset.
``shift``   Chain data. The bit of the last flop appears after each edge that
            clocks group ``c / 4``, and a bit from ``scan_in[c]`` arrives after
            as many of those edges as the chain is long.
``capture`` The last register of chain ``c`` as it captures its functional
            input on each ``test_clk`` edge, which is that register's part of
            the test response.
=========== ===================================================================

Staggered shift
---------------

The phase counter is a 2-bit counter on the core root. It is cleared while
``scan_en`` is 0 and counts while ``scan_en`` is 1. Group ``g`` is enabled
when ``test_mode`` and ``scan_en`` are not both 1, or when the phase equals
``g``. In shift, group ``g`` is therefore clocked on test-clock edges
``4k+g``, and the first shift edge after ``scan_en`` rises always clocks group
0. Each group shifts at 100 MHz, and the groups are 2.5 ns apart. Shift hold
is repaired on the scan-in pins and the paths from the input ports alone
(see `Hold repair in the test modes`_).

Hold repair in the test modes
-----------------------------

Every hold repair of the flow pads with the kit's delay cells (``HB1xp67``
to ``HB4xp67``, RVT) alone. ``HB3xp67`` and ``HB4xp67`` give two to three
times the delay of the smallest buffer for a little more area. The tree
stage pads the scan-in pins and the paths from the ports with 15 ps of
margin and every other end that misses. The repair on global routes aims
just under zero, so that ends that meet hold narrowly get no cell there, and
the routed ECO pads every end that misses the block margin on extracted
wires.

The routed layout is repaired in one round per mode, in this order:

* The functional round uses the flow's constraints and may pad any end.
* The capture round times the functional paths on ``test_clk``, so it may pad
  functional ends as well. It pads only the ends that miss the margin, since
  the router's repair otherwise also pads ends that meet it, and it moves no
  cells, so the clock tree that all modes share stays as built.
* The shift round comes last and pads only the scan-in pins and the paths
  from the input ports. The scan-in pins are every ``SI`` pin and every pin
  that a ``scan_in`` port reaches through buffers and inverters. The input
  ports are those of dispatch, load return and the register port, because
  shift times every input on ``test_clk`` from zero delay and a group's
  gated clock reaches an input register a few ps later than in capture.
  Their functional budgets leave the setup room. The router's hold repair
  takes no list of ends, so the round picks the pins that miss, puts hold
  cells in front of them at their flops, and checks each pass on the
  extracted wires.

The register-port registers are clocked with the rest of group 0 in both
test modes (see `Clock tree`_), and their inputs are timed on ``test_clk``
from the mean register arrival. The ECO writes a hold report with every end behind a
test-mode hold cell, its functional setup slack, and the functional WNS with
and without the test-mode rounds.

The final layouts hold 1,206 hold-fix cells in outline A (1,193 from the
tree stage, 9 from the repair on global routes and 4 from the routed ECO,
run 30) and 1,259 in outline B (1,250, 7 and 2, run 31).

Group shares and shift power
----------------------------

The requirement allows at most 30% of the scan flops to switch on any
test-clock edge. Only one group is clocked on an edge, so a group may hold at
most 30% of the scan flops even when every one of its flops toggles. An equal
share is 25%. The group assignment follows the clock groups above, so a
group that comes out above 30% is moved back into line in the RTL, not by
the chain stitching. The control block is in group 0 and the load data
registers in group 3 for this reason, since group 2 held 38% of the scan
flops with them. The final netlist of both outlines has 1,486, 1,445, 1,301
and 1,320 scan flops in groups 0 to 3, 26.8% at most (runs 30 and 31).

A pseudo-random pattern changes about half of the clocked flops, so about
13% of the scan flops switch on an edge. Per second, shift clocks 400 MHz x
about 1,390 flops, a tenth of the functional rate of 1 GHz x 5,552 flops,
and the macros are stopped. Shift power is therefore a small part of the
window power, and the shift drop lies far inside its 3% limit (see
`Power`_).

Capture power
-------------

In capture mode every group gate and the macro gate pass each test-clock
edge, so at a capture edge all four groups take their functional inputs at
once. A flop behind a functional clock gate (the BIST pattern registers,
for example) is clocked only where the pattern enables its gate, and a
macro only where the pattern sets its read or write enable. Nothing limits
the share of flops that change, since all groups capture together by
design. The static drop of each rail must stay within 3%, the limit of the
shift case.

The project's capture IR check measures the case on the final layout. It
shifts pseudo-random patterns from eight seeds into every chain, with the
macros starting from random words as a tester finds them, and takes one
capture edge after each. The pattern that clocks the most macros, and then
changes the most flops, is shifted in again, and its capture cycle, one
test-clock period of 2.5 ns with the edge 0.5 ns after its start, gives the
activity. Power is taken over that period alone, never averaged with the
shift, at TT with the placement's wire estimates, as in the shift check.
Each macro clocked at the edge draws its Liberty power plus the 2.0 mW
that the limits count at a full 1 GHz, so the macro share is overstated
for a 400 MHz cycle. The figures are in `Power`_.

Floorplan
=========

Size
----

The core was sized once, from the synthesis at depth 30: 6,359.8 um2 of
cells and the twelve macros' 2,809 um2 (12 x 8.36 um x 28.0 um) at 48%
starting utilization, chosen because the bypass buses need wire, give
19,102 um2. At 1.6 to 1 on whole row pairs (0.54 um) and the 0.432 um site
and macro grid, that is outline A's core of 174.528 by 109.080 um. The core
stays fixed, so that the die and the bump sites do not move with the
netlist. The die adds 0.864 um at the sides and 1.08 um at the north and
south edges. Outline B is the outline nearest to 1.25 to 1 at outline A's
die area on the same grids and with the same margins.

=================================  ======================  ======================
Figure                             Outline A               Outline B
=================================  ======================  ======================
Die                                176.256 x 111.240 um    156.384 x 125.280 um
Die area                           19,606.7 um2            19,591.8 um2
Aspect                             1.584                   1.248
Core                               174.528 x 109.080 um    154.656 x 123.120 um
Cell rows                          404                     456
Starting utilization               48.7% (run 30)          48.7% (run 31)
=================================  ======================  ======================

Regions and macros
------------------

The data flow runs from dispatch in the north through the queue in the middle
to the lanes and out to the south, and both outlines follow it. Cluster 0
takes the west part of the core, the queue, ready table, dispatch and load
logic the middle, and cluster 1 the east part as the mirror image of
cluster 0. Each cluster's six macros stand in two columns of three. The
outer column (three register-file banks) is placed at the core's side edge
with its pins facing in. The inner column (the two payload macros of the
cluster's lanes on the north, the fourth bank south of them) is placed
beside the queue, with its pins facing the outer column. The datapath lies
between the columns, with the ALUs and result registers toward the south
edge. Macros keep their pins (M4, on the 28 um edge) on the long edge, are
placed on the track grid, and have halos of 4.0 by 1.5 um that leave pin
channels.

=================================  ======================  ======================
Figure                             Outline A               Outline B
=================================  ======================  ======================
Inner column from the outer one,   40 um                   36 um
centre to centre
Core height beside a column of     about 23 um             about 37 um
three (86 um with its gaps)
Queue between the inner columns    77.6 x 109.1 um,        65.9 x 123.1 um,
                                   8,460 um2               8,120 um2
Datapath between a cluster's       31.6 um wide,           27.6 um wide,
columns                            3,450 um2               3,400 um2
=================================  ======================  ======================

Every 2 um of column pitch moves 4 um of width between the queue and the two
datapaths, 2 um each, so a smaller pitch helps the wakeup loop and a larger
one the adder loop. Outline B takes 36 um so that the queue keeps 96% of
outline A's area in the taller core. At outline A's pitch its queue would be
57.9 um wide (7,130 um2). A column of four would fit outline B's height
(115.2 um), but it would part a cluster's banks from its datapath.

Pins
----

Both outlines put every port on the same edge and layer and in the same
order along it. North and south pins are on M5, and west pins on M4 and M6.

=====  =====  ================================================================
Edge   Pins   Ports and placement
=====  =====  ================================================================
North  393    ``disp_*`` at the middle, slots 0 and 1, ``disp_credit[1:0]``,
              ``clk``, ``rst_n``, ``disp_credit[2]``, then slots 2 and 3
South  168    ``res_*`` and ``cmp_*`` of lanes 0 and 1, under cluster 0
South  146    ``ld_*`` between the inner macro columns
South  168    ``res_*`` and ``cmp_*`` of lanes 2 and 3, under cluster 1
West   120    The register port (``reg_*``, ``reg_clk``, ``reg_rst_n``) from
              4.6 um up, below the macro column, and ``test_*`` and
              ``scan_*`` above the column
=====  =====  ================================================================

=================================  ======================  ======================
Figure                             Outline A               Outline B
=================================  ======================  ======================
Dispatch span                      70.5 um (40% of the     70.5 um, so the pins
                                   width), 0.18 um a pin   keep their spacing
Result pins of a cluster           0.18 um a pin           25.6 um, 0.15 um a pin
Load pins                          0.52 um a pin           63.9 um, 0.44 um a pin
West test and scan pins            from about 100 um up    14.016 um higher
Pin list in ``signoff/``           ``koshi_iex_pins.txt``  ``koshi_iex_b_pins.txt``
=================================  ======================  ======================

The densest stretch, outline B's result pins at 0.15 um a pin, takes one M5
track in three (0.048 um pitch). Outline B adds 14.04 um of height, and its
west pins above outline A's middle move up by 14.016 um, 73 times 0.192 um,
the common pitch of the M4 and M6 tracks, so that they stay on the tracks.
The floorplan draws the west pins from the pin list itself, fixed. Each
outline's pin list is committed and not written by the build, so the pin
list check holds every abstract to it, place by place. The pin order check
holds every edge of both outlines to outline A's order.

Routing layers
--------------

Signals route on M1 to M7, and M8 and M9 carry only power. The top level
takes a third of the M7 tracks for load-store buses that cross the slice, so
the block keeps M7 routing blockages in six vertical bands over the full
height and leaves them free in its abstract. No band is wider than 20 um.
Each band is 9.92 um wide (155 M7 tracks) and stands 0.5 um from a macro
column: one on the inner side of each outer column and one on each side of
each inner column. A band covers the column's 4 um pin channel, where no
cells sit, and about 6.4 um of rows beyond it. Each band holds its sixth of
a third of outline A's 2,754 M7 tracks (153 bus tracks) and one more track
at each edge, which the spacing to the block's own wires beside it takes.
The buses do not shrink with the block, so outline B keeps the same 918 bus
tracks. M7 over the macros carries the macros' power, and M7 over the rest
of the datapath and the queue stays free for the block's own signals.

=================================  ======================  ======================
Figure                             Outline A               Outline B
=================================  ======================  ======================
Bands                              6 x 9.92 um, 918 bus    6 x 9.92 um, 918 bus
                                   tracks                  tracks
Share of the die's width           33.8%                   38.1%
M7 width outside the bands         116.7 um                96.9 um
Of it outside the macro columns,   80.3 um                 60.4 um, 45.1 um of it
free for the block's own signals                           over the queue
=================================  ======================  ======================

The bands stand beside the columns, not over them. Bands over the macros
left each macro fed over 6 to 12 um of M6 from the first M7 strap beyond
the band, which was the largest part of the static drop (run record "Static
IR drop"). M6 over the macros keeps the core's strap pitch, so the horizontal
capacity over the columns is that of the core (run record "Routing
closure").

Power grid and bumps
--------------------

The grid uses M1 and M2 rails, M5 and M6 straps, M7 straps between the bands
and over the macros, and M8 and M9 straps of 2.0 um at a 6 um pitch for each
rail, which is the rule deck's widest strap at its spacing for that width
(33% of each layer for each rail). Each macro draws all its current through
the 18 rails of each supply on M4, so the macro grid is dense: M5 straps of
0.12 um every 1.08 um for each rail, M6 straps at the core's pitch, and M7
straps of 0.544 um every 1.44 um for each rail, with vias at every crossing.
Both outlines have the same straps on every layer, found by query from the
outline's macros and bands. Since M8 and M9 cannot widen, more metal for
the worst macros would go first into wider M7 straps over them. The flow's
floorplan IR stage sizes the grid (see `Power`_).

Supply bumps lie on the chip's 50 um grid with VDD and VSS alternating,
with pads of 16 um. The IR analysis feeds each rail at its bump sites, at
points every 2 um on each of its M9 straps under the pad. Each outline is
signed off for one place on that grid, which gives it four columns and
three rows, six bumps for each rail, and the integration notes give that
place as a condition for every instance. The bump at the south-west site is
VSS, and the rails alternate from it along both axes, so a shift of one
pitch or a mirrored placement swaps the rails.

=================================  ======================  ======================
Figure                             Outline A               Outline B
=================================  ======================  ======================
Bump columns, x                    13.128, 63.128,         3.192, 53.192,
                                   113.128, 163.128 um     103.192, 153.192 um
Bump rows, y                       5.620, 55.620,          12.640, 62.640,
                                   105.620 um              112.640 um
Outer macro columns                under the outer bump    under the outer bump
                                   columns, about 8 um     columns
                                   off their centres
Pads over the die's edge           north and south rows,   west and east columns,
                                   2.38 um                 4.8 um
=================================  ======================  ======================

The middle macro of each outer column lies farthest from a bump of one rail
(about 50 um in outline A) and sets the worst drop in both outlines.
Outline B's width of 156.4 um is 6.4 um more than three pitches, so it gets
four bump columns only where a grid column lies within 6.4 um of its west
edge. At other offsets it gets three or four bumps a rail, and its drop is
not signed off there. Where a pad overhangs the die, the block is fed only
on the M9 straps under the part of the pad that lies over it.

Clock tree
----------

The root multiplexers, the four group gates, the macros' root gate and the
register-port gate sit at the centre of the core under the clock pin,
88.1 um from the side edges and 55.6 um from the north and south edges in
outline A, and 78.2 um and 62.6 um in outline B, so the farthest register
lies about as far from the root in both (about 144 um and 141 um,
Manhattan). Each group is a compact region where it can be, so its tree
stays short. Group 0 is cluster 0 with the control block, group 3 cluster 1
with the load data registers, group 1 the queue in the middle, and group 2
the dispatch and RF logic around it. The register tree is built of SLVT
buffers, because LVT trees came out with 36 to 59 ps of routed skew in a
scan group (run record "Release 1.3 power and area"). The tree builder's
sink clusters are at most 15 um across, so that leaf wires routed stay near
their estimate. One SLVT ``BUFx4`` stands between the core root and the
register tree.

The macros have a hold requirement of about 50 ps at their pins. Their
clock leads the registers' mean arrival of ``clk``, which keeps the hold at
the macro inputs without hold cells and helps the read path. The macros'
root gate hangs on the core root, and its branch of SLVT buffers (a root
buffer and four side buffers, one for each quarter of the die) drives the
macros' own gates, each an ``ICGx8DC`` beside its macro's clock pins in
place of a pin buffer. The branch makes the lead alone, and no register is
delayed for it. The branch's long wires take the same time at both corners
while the register tree is mostly cell delay, so the lead at FF is half to
two thirds of the lead at SS. The lead must therefore lie within 35 to 65 ps
at SS and within 15 to 65 ps at FF at every macro clock pin, and the hold
into the macro inputs at FF must be at least the block margin. A macro input
that misses it is padded by the routed ECO with delay cells, which also
delay its long path, so the clock report gives the worst setup into the
macro inputs beside their worst hold.

The tree stage aims the lead at 47 ps at SS and 25 ps at FF, the ratio at
which the register tree slows, and trims each side with SLVT delays ahead of
its buffer, one at a time. Routing raises each side's lead by an amount of
its own, which each outline's settings hold (13 to 29 ps at SS in outline
A), and the stage aims that much lower. A side's rise has moved by up to
8 ps from one layout to the next, so no trim takes a side's expected lead
within 7 ps of the window's bottom, and a trim that passes that floor as
measured is taken back. Outline B is built with outline A's rises, which
its settings hold. Its own rises, measured on run 29 (18 to 22 ps at SS),
stand only in a comment there.

The register-port multiplexer and gate stand beside the core multiplexer
and the group gates, and ``test_clk`` reaches both multiplexers from one
buffer. The register-port root then carries its own balancing delays, SLVT
like the core's register delay, so that both slow alike from FF to SS.
Delays after its multiplexer act in every mode, and delays ahead of it on
its ``reg_clk`` or ``test_clk`` input act in one mode alone. The stage sets
them so that the register-port registers arrive within 20 ps of
the core registers' mean in func and of group 0's mean in the test modes,
at both corners.

The flow's clock report judges the routed tree at SS and FF. The targets
are given in `Targets`_, and the report of each final layout reads:

=======================================  ======================  ======================
Figure                                   Outline A (run 30)      Outline B (run 31)
=======================================  ======================  ======================
Register insertion of ``clk``, SS / FF   321.8 / 198.0 ps        318.9 / 195.3 ps
Macro clock lead, SS                     39.6 to 60.6 ps         40.6 to 57.9 ps
Macro clock lead, FF                     23.5 to 38.5 ps         24.7 to 36.8 ps
Largest scan group skew in shift, SS     16.4 ps                 13.8 ps
Register-port registers, func, SS / FF   12.4 / 3.1 ps           19.0 / 3.1 ps
Register-port registers, shift, SS / FF  3.1 / 1.0 ps            4.0 / 2.8 ps
=======================================  ======================  ======================

Spare cells
-----------

Once the base layers are frozen, a functional fix can be made only in
metal, by rewiring cells that are already placed. The layout therefore
carries spare cells in small islands spread over the rows. They are placed
after the timing-driven global placement and before repair and
legalization, so the placer legalizes them with the design's cells, and
they are then held where they stand (FIRM), because the repair after the
clock tree otherwise moved one island 27 um. The stage is
``flow/spares.tcl`` with its settings in ``flow/settings/spares.tcl``.

Every register must lie within 20 um of an island, measured from the
register's centre to the island's centre as Manhattan distance, which is
about the length of the wire an ECO adds. A grid of at most 20 um over the
core meets the limit wherever rows are free, since no point of a cell of
``a`` by ``b`` lies farther than ``(a + b) / 2`` from its centre. Outline
A's core takes 9 by 6 points at 19.39 by 18.18 um (at most 18.8 um) and
outline B's 8 by 7 points at 19.33 by 17.59 um (at most 18.5 um). A point
over a macro or its halo takes the nearest free site, within 10 um. Most
fixes are expected in the control block, the register port and the queue,
so each gets islands of its own, on a grid centred on the centroid of its
registers: 16 um for ``u_control``, 6 um for ``u_control.u_regport`` and
14 um for ``u_issue.u_queue``. A square of such a grid takes an island only
when it holds at least 40 of the hierarchy's registers (10 for the register
port) and no island lies within 5 um. The flat netlist keeps the
hierarchy's name on its registers alone, so the registers stand for the
hierarchy's logic.

Each island is two rows high and 3.0 um wide and holds the cells below.
The PDK has no multiplexer cell, so an AO22 with a spare inverter on its
select stands in for one.

==========  ==========  =====  ========
Cell        Master      Count  Inputs
==========  ==========  =====  ========
NAND2       NAND2x1     2      high
NOR2        NOR2x1      2      low
Inverter    INVx2       2      low
Buffer      BUFx2       1      low
AOI22       AOI22x1     1      low
OAI22       OAI22x1     1      low
XOR2        XOR2x1      1      low
AO22        AO22x1      1      low
Scan flop   SDFHx1      1      low
Tie high    TIEHIx1     1
Tie low     TIELOx1     1
==========  ==========  =====  ========

The gates are LVT and the flop RVT, so the SLVT share does not move. Every
input is tied through the island's own tie cells, and every output is left
open. NAND2 inputs are tied high and the others low, so that a NAND2 or
NOR2 with one input moved is an inverter at once. The gates, the tie cells
and the tie nets are ``dont_touch``, so that repair neither sizes nor
removes them. The flop is not, because a ``dont_touch`` flop stops the
clock tree stage. The clock tree stage's repair then turns an LVT flop into
RVT, so the flop is RVT from the start.

The spare flop has its clock, data, scan input and scan enable tied low and
is on no scan chain. It holds no state until an ECO uses it, and a chain
through it would only lengthen the shift. An ECO that uses it must stitch
it into a chain of the group whose clock it takes, since the scan check
counts every scan flop in use and sets a spare apart only while its outputs
are open.

Spare cells are counted apart from the design's cells. The stage writes
``spare_cells.txt`` beside the placed database, with each island's centre
and cells, and every own check and table sets a cell apart by the listed
entry ``spare_*`` ("unused spare cells for metal-only ECOs, inputs tied,
outputs open"), and only while its outputs are open. A spare that an ECO
puts to use is therefore counted and checked as a design cell. The stage
stops when a register lies beyond the limit or when the spares are not 1%
to 2% of the standard cells. The target check measures the islands again
on the routed layout. Each outline has its own spares, so an ECO's edit
list is written for one outline, and ``make eco-trial-edits`` writes each
outline's trial edit lists from its own spares.

The spare-cell stage's report on the placed layout and the target check on
the routed layout give these figures:

=============================================  ====================  ====================
Item                                           Outline A (run 30)    Outline B (run 31)
=============================================  ====================  ====================
Islands (grid, control, register port, queue)  74 (54, 5, 3, 12)     76 (56, 4, 2, 14)
Spare cells                                    1,036, 14 an island   1,064, 14 an island
Share of the routed layout                     1.70% of 61,055       1.76% of 60,413
                                               cells                 cells
Largest register distance, routed              18.66 um              18.28 um
Mean register distance, routed                 8.05 um               7.93 um
Largest island, width plus height, routed      4.40 um               4.35 um
=============================================  ====================  ====================

Budgets
=======

==================================  ==========================================
Item                                Figure
==================================  ==========================================
Period, setup and hold uncertainty  1,000 ps, 33 ps, 8 ps, with a 5% derate
                                    early and late
Setup goal                          +20 ps at SS in every mode
Block hold margin                   6 ps beyond the uncertainty, every mode,
                                    SS and FF
Wakeup and select loop              about 854 ps of its own (see `Loop
                                    budget`_), LVT and SLVT on the loop
ALU loop                            about 854 ps of its own
Port budgets in ``func``            dispatch 445 ps, load return 555 ps,
                                    results and completion 500 ps, register
                                    port 5 ns on ``reg_clk``
Register-port crossings and reset   one core period, 1,000 ps
inputs
SLVT share                          at most 28% of cells
Queue depth                         ``DEPTH`` 30, within 28 to 32 (see
                                    `Credit loop depth`_)
Latency                             6 cycles, 7 for a same-bank pair, limit 7
==================================  ==========================================

The port budgets are absolute and hold against the mean clock arrival at the
port registers. Hold is closed at the slow and fast corners in every mode
with a block margin of 6 ps beyond the 8 ps hold uncertainty: the sign-off's
worst hold slack is at least +6 ps in every mode at SS and FF. Flat
chip-level timing has read hold inside a block 4 to 6 ps worse than the
block alone, and the margin covers that. The routed ECO aims 3 ps past it,
since the sign-off has read hold up to 1.6 ps worse than the ECO.

Both outlines share one netlist, synthesized at 1,000 ps: 49,212 cells after
synthesis (run 30). Synthesis maps the critical cones of the loops, the counters and
the BIST's macro paths to LVT and SLVT cells. After each layout's repair the
SLVT share of the final netlist is 11.01% in outline A (run 30) and 12.10% in
outline B (run 31).

The path-class report (``make path-classes``) times each routed layout at
SS in func with its own parasitics and gives the worst slack of each class
of paths. Figures of the macro classes rest on the typical-only macro view
and are estimates.

=================================  ==================  ==================
Class                              Outline A (run 30)  Outline B (run 31)
=================================  ==================  ==================
Wakeup and select loop             +39.2 ps            +52.8 ps
Adder and bypass loop              +50.4 ps            +30.4 ps
Cross-cluster bus                  +178.9 ps           +280.2 ps
Macro read (estimate)              +95.4 ps            +80.7 ps
Macro write and address (est.)     +135.6 ps           +111.4 ps
Dispatch (ports)                   +216.3 ps           +186.1 ps
Load return (ports)                +108.8 ps           +104.4 ps
Results and completion (ports)     +93.5 ps            +91.3 ps
Control, counters and BIST         +36.9 ps            +21.3 ps
Register port                      +153.5 ps           +171.9 ps
=================================  ==================  ==================

The worst path of outline A runs from a source tag of the RF stage to the
register port's read data (27 cells), and that of outline B is a counter's
increment chain (24 cells). Both are logic paths and not wire paths. The
sign-off reads setup +45.3 ps and hold +9.0 ps over every mode for outline
A, and +28.0 ps and +9.2 ps for outline B. If a class misses on a later
layout with a report that shows a structural cause, it gets a register
stage that keeps every cycle seen at the ports and registers. For the
counters that means computing the next count a cycle ahead, so that an
event only selects it, since taking the event a cycle later would move the
count against ``ERROR_CAUSE``, which the interface specification fixes.

Power
=====

The power case is the testbench's steady four-issue window
(``steady_start_ns`` to ``steady_end_ns``, 2,000 cycles), in which every
macro is read and written and clocked in every cycle. ``make
macro-activity`` shows this from the window's activity on each sign-off
run. The sign-off's power check measures the final netlist with its
parasitics at TT over that window. Each macro draws the internal power of
its Liberty view plus 2.0 mW, which the limits add at 1 GHz (the
requirements' 1.8 mW at full rate of 900 MHz, scaled). The Liberty view is
typical only, so the macro power and every drop below are estimates.

The functional limit is 3% static drop per rail at 1.25 times the window's
power. Static drop scales with current, so the limit at the window's power
is 3% / 1.25 = 2.4%, which the sign-off's IR check judges. The block has one
level, so it takes the whole limit, and the chip's grid above M9 must add no
drop of its own within it.

The grid is sized on the placed layout by the flow's floorplan IR stage,
which solves it as the sign-off's IR check does, at 1.25 times outline A's
window power on run 27: 12 x 9.60 mW for the macros (1.25 times 7.68 mW) and
36.75 mW for the logic (1.25 times 29.40 mW), 151.9 mW, against 3%. The stage stops on a drop over its limit. Both
outlines are solved at that power, so their grids compare on one figure.

The shift limit is 3% static drop per rail while a pseudo-random pattern
shifts through every chain, with at most 30% of the scan flops switching on
any test-clock edge. The project's shift IR check measures it on random
patterns, with the macros stopped. The capture cycle is held to the same 3%
per rail (see `Capture power`_). The capture figures below come from the
capture IR check on the final layouts of runs 30 and 31 (run record
"Capture power and drop").

=======================================  ======================  ======================
Figure                                   Outline A (run 30)      Outline B (run 31)
=======================================  ======================  ======================
Power in the four-issue window           120.68 mW               120.10 mW
Macros (Liberty and 2.0 mW each)         92.01 mW                91.94 mW
Standard cells                           28.67 mW                28.16 mW
of them: clock network                   4.22 mW                 4.30 mW
of them: leakage                         1.66 mW                 1.65 mW
Static drop in the window, VDD / VSS     2.292 / 1.906%          2.120 / 1.917%
Floorplan IR stage at 151.9 mW           2.85%                   2.69%
Shift drop, power, flops switching       0.223%, 5.83 mW,        0.234%, 5.76 mW,
                                         13.78%                  13.78%
Capture drop VDD / VSS                   1.675 / 1.348%          1.409 / 1.236%
Capture power, macros clocked, flops     52.2 mW, 9 of 12,       47.8 mW, 8 of 12,
changed                                  34.9%                   33.1%
=======================================  ======================  ======================

The worst functional drop of both outlines lies on VDD at the middle macro
of the east outer column.

Targets
=======

Every target below is judged on both outlines by the same checks. Where the
outlines differ, each column gives its own bound. Outline A's power and area
bounds are those set for the 1 GHz part against the 900 MHz one (release
notes, section "Release 1.4"). Outline B's are the lower of 3% over outline
A's figure on run 27 (121.55 mW and 7,704.76 um2) and outline A's bound.

=============================================  ====================  ====================  ================================
Target                                         Outline A             Outline B             Judged by
=============================================  ====================  ====================  ================================
Period of ``clk`` in func, in the bench and    1,000 ps              1,000 ps              sign-off goal on ``period_ns``
in the power check
Setup at SS, every mode                        at least +20 ps       at least +20 ps       sign-off goal on
                                                                                           ``setup_slack_ns``
Hold, every mode, SS and FF                    at least +6 ps        at least +6 ps        sign-off goal on
                                                                                           ``hold_slack_ns``
Issues a cycle on independent work             at least 4            at least 4            locked testbench, sign-off
                                                                                           goal on issues a cycle
Power in the four-issue window                 at most 126.8 mW      at most 125.2 mW      sign-off goal on ``power_mw``
Static drop per rail in the window             2.4%                  2.4%                  sign-off IR check
Floorplan IR at 151.9 mW                       3%                    3%                    floorplan IR stage
Shift drop, flops switching on an edge         3%, at most 30%       3%, at most 30%       own shift IR check
Capture drop per rail                          3%                    3%                    own capture IR check
SLVT share                                     at most 28%           at most 28%           own SLVT check
Standard-cell area (no spares, taps, fill)     at most 8,172.3 um2   at most 7,935.9 um2   target check
Hold-fix cells of the flow                     at most 1,880         at most 1,880         target check (census)
Register insertion of ``clk`` in func, SS      at most 350 ps        at most 350 ps        clock report
Macro clock lead at every pin                  35 to 65 ps at SS,    35 to 65 ps at SS,    clock report
                                               15 to 65 ps at FF     15 to 65 ps at FF
Hold into the macro inputs at FF               at least 6 ps         at least 6 ps         clock report
Scan group skew in shift, SS and FF            at most 30 ps         at most 30 ps         clock report
Register-port registers from group 0's mean    within 20 ps          within 20 ps          clock report
in shift and from the core mean in func
Spare cells, register distance                 1 to 2%, 20 um        1 to 2%, 20 um        target check; ``make
                                                                                           eco-faults``
Die area                                       19,500 to             19,500 to             sign-off goal on the die area
                                               19,700 um2            19,700 um2
Aspect, starting utilization                   1.6 within 1%, 48%    1.25 within 1%, 48%   target check
M7 bands                                       918 bus tracks,       918 bus tracks,       target check; abstract check
                                               20 um each at most    20 um each at most
Pins                                           outline A's list      outline B's list,     pin list check; pin order
                                                                     outline A's order     check
Macros, halos, chains and groups               as above              as above              target check
=============================================  ====================  ====================  ================================

Besides these, the latencies hold in the locked testbench, scan shift
through every chain and the memory BIST pass on the final netlist without
and with the routed delays at SS and FF, the four-state simulation finds no
control output unknown after reset, and the sign-off finds no DRC, LVS or
routing violation. ``signoff/koshi_iex.toml`` and
``signoff/koshi_iex_b.toml`` hold each outline's goals beside its locked
limits.

RTL freeze
==========

The RTL of release 1.7 is frozen, and both outlines are laid out from one
netlist of it. ``CONFIG`` [23:16] reads ``0x17`` in both (``0x0017041E``
with ``DEPTH`` at 30), the number of the last release that changed the
function (interface specification, section "Release number"). Software tells
the outlines apart by the block's place in the chip. A later change of
function on a signed-off layout can be made as an ECO: the RTL and scripts of
that layout stay as they are, and the change is a patch applied to a copy,
with its own sign-off configuration and a metal-only edit of that outline's
spare cells. The
release notes, section "Release 1.2", describe such an ECO.
