=========================
Koshi-IEX specification
=========================

Koshi-IEX is the integer issue-and-execute slice of an out-of-order server
core. Rename sends it up to four 96-bit micro-ops a cycle over a credit link.
The slice holds them in one compacting, age-ordered issue queue, issues up to
four a cycle to four 64-bit ALU lanes, and drives four result buses and four
completion buses. Two load-return ports write load data into the register
file and wake the load's dependents.

The block is built flat in ASAP7 at 1 GHz (1.000 ns at SS, 0.63 V, 100 C)
from release 1.4; releases 1.0 to 1.3 ran at 900 MHz (1.111 ns). It holds about 48,000 standard cells and twelve ``fakeregfile_64x64``
macros (64 words of 64 bits, one read and one write port). The top module and
the only level is ``koshi_iex``. Widths, field positions, function codes and
register addresses are defined once in the package ``koshi_pkg``, and the RTL
takes every such number from it.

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
added. A micro-op that is replayed or waits for a source takes longer by the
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
cycle. At 1,000 ps the loop may take about 854 ps of its own, cells and
wires with the 5% derate, after the uncertainty, the goal of +20 ps, the
derates on the clock paths and 30 ps of skew between its registers (see
`Loop budgets at 1,000 ps`_). At 1,111 ps it was budgeted at 970 ps. The
layout closes it with LVT and SLVT cells on its critical cones, well inside
the limit of 28% SLVT cells.

Each picker is a tree of two-input nodes that carries the winning entry's
valid bit and ``dst`` to the root, so selection and the tag multiplexer share
five levels at 32 entries. Forty entries need a sixth level and add about
90 ps, which leaves less than the derate, so the depth is at most 32. The
comparators act on the entries' next positions, with tags and ready bits
shifted by the compaction selects first, to keep compaction off the loop. The
queue's tag and ready registers share one scan group, so the loop has a common
clock path.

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
one-cycle loop. On release 1.3's layout it took about 1,028 ps with its
derates and clocks at 1,000 ps (see `Loop budgets at 1,000 ps`_). The
transfer registers carry 256 bits (two lanes of 64 bits each way) across
the queue.

Register read, replay and kill
==============================

Each cluster's copy has one read port per bank. In RF each picked instruction
requests the banks of its used sources, with one read when ``src1`` equals
``src2``. For each bank of each copy the oldest requester (lowest queue
position) wins, and this includes the second read of a same-bank pair. An
instruction that loses any read is replayed. A picked instruction that a kill
has marked for replay still requests its banks in its RF cycle. The oldest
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
registers of one bank. Picked in cycle c, it reads ``src1`` in c+1 (its RF
cycle) and ``src2`` in c+2. Its lane picks nothing in c+1, even when the pair
is replayed in c+1. The pair broadcasts its ``dst`` in c+1, not in c, and its
result slot in the lane is that of an instruction picked in c+1. It keeps its
entry until its second read is won and then leaves.

If either read loses, the pair is replayed and its ``dst`` killed in that
cycle. A loss in c+1 meets the broadcast in the same cycle, and the kill
overrides it. A loss in c+2 kills the tag one cycle after its broadcast, as for
any replay. If a load for the pair's lane is captured at the end of c, it holds
that lane in c+1 and would take the same result slot. The pair is therefore
replayed at its first read and its ``dst`` killed as for any replay, and the
kill overrides its broadcast in c+1. A same-bank pair counts as a bank
conflict for the throughput target.

The word of ``src1`` is on the bank output in c+2, while the lane's EX slot
is empty. The lane passes it through the bypass into operand register A in
that cycle and through the bypass again in the pair's OP cycle (c+3). The
second pass covers a write of the same row that met the early read.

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

====================================  =====  =================================
Instances                             Count  Use
====================================  =====  =================================
``u_payload_l0`` to ``u_payload_l3``  4      Payload of lane L, written at IN,
                                             read at RF, slot freed when the
                                             entry leaves
``u_rf_c0_b0`` to ``u_rf_c0_b3``      4      Register file copy 0, read by
                                             lanes 0 and 1, written by every
                                             lane and by loads
``u_rf_c1_b0`` to ``u_rf_c1_b3``      4      Register file copy 1, read by
                                             lanes 2 and 3, written by every
                                             lane and by loads
====================================  =====  =================================

Every macro sits behind the wrapper ``koshi_macro``, which also holds the
BIST multiplexer. The multiplexer is an AND-OR with one gate a bit, because
the BIST controller drives zeros on its side while it is inactive. The read
address and enable are sampled at the ``rclk`` rise and the data is valid
218 ps later and held until the next read. The
write is sampled at the ``wclk`` rise. The write mask is driven all ones. The
kit's Liberty for the macro is typical only, so every macro path carries a 10%
derate, and every figure that rests on that model is an estimate. The project
writes its own macro model with the Liberty's pins, which returns X for a read
and a write of one row on one edge.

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
                                            (1.111 ns up to release 1.3)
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
two clocks, which holds the root still while ``test_mode`` changes with
both clocks stopped low. The constraints disable that term's arcs, so each
clock is timed through one pin of the cell (see `Release 1.3 power and
area`_). Each mode's constraints hold the unselected clock at 0 and the top
level must hold it low. The core root feeds the four group clock
gates and the macro clock gate, and the register-port root feeds a gate of
its own. Every clock gate is the SLVT cell ``ICGx1_ASAP7_75t_SL`` behind the
clock-gate wrapper.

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
``mclk``      ``rclk`` and ``wclk`` of all twelve macros, stopped in shift
============  ================================================================

Functional clock gates are instantiated through the clock-gate wrapper with
their test enable tied to ``scan_en``. The group gates, the macro gate and
the register-port gate have their test enable tied to 0.

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are
asynchronous inputs. Each is synchronized by two flops in its own domain, and
``reg_rst_n`` is also synchronized into ``clk`` for the settings and the core
side of the register port. The synchronizers have no asynchronous reset,
because no ASAP7 scan flop has one, and every register has a synchronous
reset or none. The core side of the register-port handshake is reset only by
the register-port reset, so a request that meets a core reset waits and is
performed once afterwards. What each reset does, its minimum length and the
behaviour of every port around it are given in the interface specification,
section "Resets".

Modes
=====

===========  =============  ===========  =====================================
Mode         ``test_mode``  ``scan_en``  Clocks
===========  =============  ===========  =====================================
``func``     0              0            ``clk`` and ``reg_clk``
``shift``    1              1            ``test_clk``, one group on each edge,
                                         macros stopped
``capture``  1              0            ``test_clk`` on every register and
                                         macro
===========  =============  ===========  =====================================

``test_mode`` is static within a test. An ASAP7 clock gate whose enable or
test enable is held at 1 passes no edge in the timer used by the flow. The
flow's constraints therefore leave ``test_mode`` and ``scan_en`` free, and
only the sign-off modes set them by case analysis. The flow fails on any
unclocked register.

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

Every chain ends on a register with a synchronous reset, so that
``scan_out`` is known in func mode once the resets have acted. The layout
picks that register after detailed placement and only rewires the links
through it, because reordering the chains before the timing-driven placement
moved cells and cost setup at global route. For a chain that does not already
end on such a register, it takes the one of the group that adds the least wire
between the chain's last flop and its ``scan_out`` path, from the same chain or
from a longer chain of the group, so the chains of a group still differ by at
most one flop.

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
is fixed on the scan-in pins alone, so no functional path gets a hold buffer.

Hold repair in the test modes
-----------------------------

Every hold repair of the flow pads with the kit's delay cells (``HB1xp67``
to ``HB4xp67``, RVT) alone. ``HB3xp67`` and ``HB4xp67`` give two to three
times the delay of the smallest buffer for a little more area. The tree stage pads the scan-in
pins and the paths from the ports with 15 ps of margin and every other end
that misses. The repair on global routes aims just under zero, so that ends
that meet hold narrowly get no cell there, and the routed ECO pads every end
that misses the block margin on extracted wires.

The routed layout is repaired in one round per mode, in this order:

* The functional round uses the flow's constraints and may pad any end.
* The capture round times the functional paths on ``test_clk``, so it may pad
  functional ends as well. It pads only the ends that miss the margin, since
  the router's repair otherwise also pads ends that meet it, and it moves no
  cells, so the clock tree that all modes share stays as built.
* The shift round comes last and pads only the scan-in pins: every ``SI``
  pin, and every pin that a ``scan_in`` port reaches through buffers and
  inverters. The router's hold repair takes no list of ends, so the round
  picks the pins that miss, puts hold cells in front of them at their flops,
  and checks each pass on the extracted wires.

The register-port registers are clocked with the rest of group 0 in both
test modes (see `Clock tree`_), so the register-port inputs, which are timed
on ``test_clk`` from the mean register arrival, need no padding for the test
modes. The clock-tree stage repairs hold under the flow's constraints, with
``test_mode`` and ``scan_en`` free, on the paths from the ports, the scan-in
pins and the scan enable. Most of its buffers on functional ends are needed
for functional hold, and the rest stand on ends with ample functional setup
slack. The ECO writes a hold report with every end behind a test-mode hold
cell, its functional setup slack, and the functional WNS with and without
the test-mode rounds. The figures are in the run records "Shift hold on the
scan-in pins" and "Release 1.1 clocks".

Group shares and shift power
----------------------------

The requirement allows at most 30% of the scan flops to switch on any
test-clock edge. Only one group is clocked on an edge, so a group may hold at
most 30% of the scan flops even when every one of its flops toggles. An equal
share is 25%. At the estimate of 6,400 scan flops that is 1,600 flops a group
and 400 a chain, against a limit of 1,920 a group. The group assignment
follows the clock groups above, so a group that comes out above 30% is moved
back into line in the RTL, not by the chain stitching. At the first
synthesis group 2 held 38% of the scan flops, when it also held the control
block and the load data registers. The control block was therefore moved to
group 0 and the load data registers to group 3, which gives about 1,480,
1,540, 1,300 and 1,320 flops for groups 0 to 3, each at most about 27%.

A pseudo-random pattern changes about half of the clocked flops, so about
13% of the scan flops switch on an edge. Per second, shift clocks
400 MHz x 1,600 flops, about 11% of the functional rate of 900 MHz x 6,400
flops, and the macros are stopped. Shift power is therefore estimated at well
below a third of the workload power, and the shift IR drop well inside its
3% limit. The shift IR run on the final layout sets the figure.

Floorplan
=========

Size
----

The cells are estimated at about 6,500 um2 (6,400 scan flops and 42,000 other
cells). The twelve macros take 12 x 8.36 um x 28.0 um = 2,809 um2. At 48%
starting utilization, chosen because the bypass buses need wire, the core is
(6,500 + 2,809) / 0.48 = 19,400 um2. At 1.6 to 1 that is 176 um wide and
110 um tall, or 407 cell rows of 0.27 um. The trial synthesis sets the cell
area, and the core and die sizes follow from it by the same rule. The die adds
the floorplan's core margin on each side.

===============================  =============================================
Unit                             Cells
===============================  =============================================
Issue queue                      16,000
Ready table                      3,800
Bypass and crossbars             7,000
ALUs                             6,000
Pipeline registers and control   5,000
Register port and counters       3,000
BIST and macro wrappers          2,500
Dispatch and payload free lists  1,800
Buffers and repair               the rest, to about 48,000
===============================  =============================================

Regions and macros
------------------

The data flow runs from dispatch in the north through the queue in the middle
to the lanes and out to the south. Cluster 0 takes the west third of the core,
the queue, ready table, dispatch and load logic the middle third, and cluster
1 the east third as the mirror image of cluster 0. Each cluster's six macros
stand in two columns of three. The outer column (three banks) is placed
near the outer core edge with its pins facing in. The inner column (the
two payload macros of the cluster's lanes and the fourth bank) is placed
beside the queue, with its pins facing the outer column. The datapath lies
between the columns, with the ALUs and result registers toward the south
edge. A column of three macros is 84 um tall, which leaves 26 um of the
core height for halos and pin channels. Macros keep their pins (M4, on the
28 um edge) on the long edge, are placed on the track grid, and have halos
that leave pin channels.

Pins
----

=====  =====  ======================================================
Edge   Pins   Ports and placement
=====  =====  ======================================================
North  393    ``disp_*`` over the middle third, ``clk`` and ``rst_n``
              at the centre
South  146    ``ld_*`` in the middle third
South  168    ``res_*`` and ``cmp_*`` of lanes 0 and 1, under cluster 0
South  168    ``res_*`` and ``cmp_*`` of lanes 2 and 3, under cluster 1
West   120    ``reg_*``, ``reg_clk``, ``reg_rst_n``, ``test_*`` and
              ``scan_*`` along the whole edge
=====  =====  ======================================================

The dense edges fit with room. The 393 north pins spread over the 59 um middle
third need one pin every 0.15 um, or one in three tracks of M5 (0.048 um
pitch). The 168 result pins of a cluster need one every 0.35 um.

Routing layers
--------------

Signals route on M1 to M7, and M8 and M9 carry only power. The top level takes
a third of the M7 tracks for load-store buses that cross the slice, so the
block keeps M7 routing blockages in vertical bands covering a third of its
width and leaves them free in its abstract. No band is wider than 20 um.
There are six bands of 9.92 um (155 M7 tracks, 59.52 um in all), each 0.5 um
from a macro column: one on the inner side of each outer column and one on each side of
each inner column. A band covers the column's 4 um pin channel, where no cells
sit, and about 6.4 um of rows beyond it. Each band holds its sixth of a
third of the die's 2,754 M7 tracks and one more track at each edge, which
the spacing to the block's own wires beside it takes. M7 over the macros then carries the
macros' power, and M7 over the rest of the datapath and the queue stays free
for the block's own signals.

The first layout put six bands of 10 um evenly across the core, with the
macro grid on M5 to M7. Global routing then overflowed beside both inner
macro columns (peak 145%), because only M6 ran horizontally over the macros
and the grid took a quarter of its tracks, and the wakeup loop missed setup
by 156 ps. Moving the bands over the macros, keeping the macro grid to M5 and
moving the inner columns 10 um outward to widen the middle third cured the
overflow (see the run record "Routing closure"). The bands over the macros
then fed the macros over 6 to 12 um of M6 from the first M7 strap beyond
each band, the largest part of the static drop (see the run record "Static
IR drop"), so the bands now stand beside the columns. M6 over the macros
keeps the core's pitch, so the horizontal capacity over the columns is as
it was.

Power grid and bumps
--------------------

The grid uses M1 and M2 rails, M5 and M6 straps, M7 straps between the bands
and over the macros, and M8 and M9 straps of 2.0 um at a 6 um pitch for each
rail, which is the rule deck's widest strap at its spacing for that width
(33% of each layer for each rail). Each macro draws all its current through
the 18 rails of each supply on M4, so the macro grid is dense: M5 straps of
0.12 um every 1.08 um for each rail, M6 straps at the core's pitch, and M7
straps of 0.544 um every 1.44 um for each rail, with vias at every crossing.

Supply bumps lie on a 50 um grid with VDD and VSS alternating. The grid is
placed so that it has three rows (y = 5.6, 55.6 and 105.6 um) and four
columns (x = 13.1, 63.1, 113.1 and 163.1 um), six bumps for each rail. The
outer macro columns lie under the outer bump columns, about 8 um off their
centres, and the inner columns about 18 um from the inner bump columns. The
middle macro of each outer column is about 50 um from the nearest bump of
one rail, which sets the worst drop. The IR analysis feeds each rail at its
bump sites, at points every 2 um on each of its M9 straps under the 16 um
pad.

The functional limit is 3% static drop per rail at 1.25 times the power of
the testbench's four-issue workload, with every macro read and written each
cycle. Static drop scales with current, so the limit at the workload power is
3% / 1.25 = 2.4%. The block has one level, so it takes the whole limit. The
requirements count each macro at 1.8 mW at full rate, as an estimate. The
kit's Liberty view of the macro does carry internal power, 5.04 mW for each
macro at the workload, and the sign-off adds the 1.8 mW to it, so each macro
draws 6.84 mW (9.8 mA) and the twelve draw 82 mW of the 102.7 mW workload
power (run 7). The grid is sized with the flow's IR stage, which solves it as
the sign-off's IR check does, on the placed layout. From release 1.5 the
stage solves at 1.25 times release 1.4's power in the four-issue window,
with 2.0 mW added to each macro as the limits now count it at 1 GHz:
12 x 9.60 mW for the macros and 36.75 mW for the logic, 151.9 mW, against
3%. Outline A reads 2.85% there (run 27).

Clock tree
----------

The four group gates, the macro gate and the register-port gate sit near the
centre of the core under the clock pin. Each group is a compact region where
it can be, so its tree stays short. Group 0 is cluster 0 with the control
block, group 3 cluster 1 with the load data registers, group 1 the queue in
the middle, and group 2 the dispatch and RF logic around it.
Each clock root multiplexer is timed through its select term alone (the
constraints disable the arcs of its consensus term, see `Release 1.3 power
and area`_), so the clock reaches each root on one timed pin. The register
tree is built of SLVT buffers.

The macros have a hold requirement of about 50 ps at their pins. Their
clock leads the registers' mean arrival of ``clk``, which keeps the hold at
the macro inputs without hold cells and helps the read path. The macro gate
hangs on the core root, and its branch of SLVT buffers (a root buffer, one
buffer for each side and one at each macro) makes the lead alone, so no
register is delayed for it. The branch's long wires take the same time at
both corners, so the lead at FF is half to two thirds of the lead at SS.
The lead must lie within 35 to 65 ps at SS and within 15 to 65 ps at FF at every macro
clock pin, and the hold into the macro inputs at FF must be at least the
block margin. Routing adds about 15 to 17 ps to the lead estimated on
placement wires, and the tree stage aims that much lower. It may delay the
macro branch, never the registers.

The register-port multiplexer and gate stand beside the core multiplexer
and the group gates, and ``test_clk`` reaches both multiplexers from one
buffer. The register-port root then carries its own balancing delays: after
its multiplexer, which act in every mode, and ahead of it on its ``reg_clk``
or ``test_clk`` inputs, which act in one mode alone. The stage sets them so
that the register-port registers arrive within 20 ps of the core registers'
mean in func and of group 0's mean in the test modes, at both corners. In
release 1.0 the port root was placed among its registers, and the tree
builder, which balances ``test_clk`` over both roots while the port branch is
still shallow, delayed the port multiplexer's ``test_clk`` input by four
stages; the port's own delay then added to it, so the port registers lagged
group 0 by 118 ps at SS in shift. No RTL change is needed for this.

Targets, from the flow's clock report on the routed layout at SS and FF: in
shift, each scan group's skew within 30 ps and the register-port registers
within 20 ps of group 0's mean; in func, the port registers within 20 ps of
the core mean, the registers' mean insertion of ``clk`` at most 350 ps, the
macro clock lead within its window at every pin and the hold into the macro
inputs at least 6 ps.

Spare cells
-----------

Once the base layers are frozen, a functional fix can be made only in
metal, by rewiring cells that are already placed. The layout therefore
carries spare cells from its first tape-out, in small islands spread over
the rows. They are placed after the timing-driven global placement and
before repair and legalization, so the placer legalizes them with the
design's cells. The stage is ``flow/spares.tcl`` with its settings in
``flow/settings/spares.tcl``.

Every register must lie within 20 um of an island, measured from the
register's centre to the island's centre as Manhattan distance, which is
about the length of the wire an ECO adds. On a square grid of pitch ``p``
no point is farther than ``p`` from a grid point, so a grid of at most
20 um meets the limit wherever rows are free. The core of 174.5 by 109.1 um
takes 9 by 6 points at 19.4 by 18.2 um, which leaves at most 18.8 um. A
point over a macro or its halo takes the nearest free site, within 10 um.
Most fixes are expected in the control block, the register port and the
queue, so each gets islands of its own, on a grid centred on the centroid of
its registers: 16 um for ``u_control``, 6 um for ``u_control.u_regport``
and 14 um for ``u_issue.u_queue``. A square of such a grid takes an island
only when it holds at least 40 of the hierarchy's registers (10 for the
register port) and no island lies within 5 um. The flat netlist keeps the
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
on the legalized layout.

The figures below are from the final layout, run 12, the flow at commit
eb6f592: the spare-cell stage's report on the placed layout, and the target
check on the placed and on the routed layout (``make check-targets`` and
``make check-targets-final``).

===============================================  =====================
Item                                             Figure
===============================================  =====================
Islands (grid, control, register port, queue)    76 (54, 6, 1, 15)
Spare cells                                      1,064, 14 an island
Share at placement                               1.89% of 56,230 cells
Share of the routed layout                       1.67% of 63,604 cells
Largest register distance, placed and routed     18.4 um and 18.4 um
Mean register distance, all registers            7.6 um
Mean register distance, control block            5.7 um
Mean register distance, register port            3.6 um
Mean register distance, queue                    6.6 um
Largest island, width plus height, placed        4.3 um
Largest island, width plus height, routed        8.0 um
===============================================  =====================

The spares are placed, not fixed, so the clock tree stage's and the
repairs' legalization may move them; the routed layout is therefore
measured again. Against the trial without spares (run 11), the spares cost
33 ps of setup at global route after repair (-8.1 against +24.8 ps) and
14.6 ps on the routed layout (+25.7 against +40.3 ps).

Budgets
=======

==================================  ==========================================
Item                                Figure
==================================  ==========================================
Period, setup and hold uncertainty  1,000 ps (1,111 ps up to release 1.3),
                                    33 ps, 8 ps, with a 5% derate
                                    early and late
Block hold margin                   6 ps beyond the uncertainty, every mode,
                                    SS and FF
Wakeup and select loop              about 854 ps of its own at 1,000 ps (970
                                    ps at 1,111 ps), LVT and SLVT on the loop
ALU loop                            about 854 ps of its own at 1,000 ps
Port budgets in ``func``            dispatch 445 ps, load return 555 ps,
                                    results and completion 500 ps, register
                                    port 5 ns on ``reg_clk``
SLVT share                          at most 28% of cells, about 20% planned
Functional static IR                3% at 1.25 times the workload power, 2.4%
                                    at the workload power
Shift static IR                     3% while random patterns shift, at most
                                    30% of scan flops switching on an edge
Queue depth                         ``DEPTH``, 28 to 32 (see `Credit loop
                                    depth`_)
Latency                             6 cycles, 7 for a same-bank pair, limit 7
==================================  ==========================================

The port budgets hold against the mean clock arrival at the port registers.
Hold is closed at the slow and fast corners in every mode with a block
margin of 6 ps beyond the 8 ps hold uncertainty: the sign-off's worst hold
slack is at least +6 ps in every mode at SS and FF. Flat chip-level timing
has read hold inside a block 4 to 6 ps worse than the block alone, and the
margin covers that. The routed ECO aims 2 ps past it, since its hold has
come within 2 ps of the sign-off's.

The trial synthesis set the depth at 30 (47,926 cells, 5,553 flops). The
final netlist of the second whole sign-off run has 1,485, 1,445, 1,301 and
1,320 scan flops in groups 0 to 3 (26.8% at most), an SLVT share of 8.9%,
a die of 176.256 by 111.240 um around a core of 174.528 by 109.080 um, and
meets setup and hold in every mode at both corners. The run records give
the figures and the paths.

RTL freeze
==========

Release 1.3's RTL holds release 1.2's function, with ``CONFIG`` reading
release ``0x13``. A later change of function on a signed-off layout is made
as an ECO: the RTL and scripts of that layout stay as they are, and the
change is a patch applied to a copy, with its own sign-off configuration and
a metal-only edit of the spare cells. Release 1.2 was built that way on
release 1.1's layout (see the release notes, section "Release 1.2").

Release 1.3 power and area
==========================

Release 1.3 is a new layout of release 1.2's function, now in the RTL, at
the same clock and targets. It takes back the power and area that the clock
structure and the hold repair of release 1.2 spent. This section gives
where release 1.2's standard-cell power, hold cells and clock insertion went,
the causes found behind them, and each change with what it saves and what it
costs. Release 1.2's figures come from its final layout (run 14), split by
``scripts/power_split.py`` from the sign-off's power table and counted by
the target check's hold-cell census, the same scripts that measure release
1.3.

Power at the workload
---------------------

The sign-off's power check runs the four-issue workload on the final netlist
with its parasitics, at TT. Release 1.2 drew 102.79 mW, 82.23 mW of it in the
macros and 20.56 mW in the standard cells. The target of release 1.3 is
100.7 mW, which saves a tenth of the standard cells' power as the macro
Liberty was first read (20.71 mW), so 2.09 mW in all.

=====================================  =========  ==========================
Part                                   mW         Cells
=====================================  =========  ==========================
Macros, Liberty's internal power       60.63      12
Macros, 1.8 mW each from the limits    21.60
Clock network                          3.49       318
of it: core register tree              3.02       239
of it: macro branch                    0.39       20
of it: register-port tree              0.01       8
of it: root delays, gates, roots       0.08       51
Registers                              7.56       5,554
Hold cells                             1.38       5,828
Other logic                            8.12       50,855
=====================================  =========  ==========================

Registers and the logic in front of them, by unit: issue queue 4.18 mW,
clusters 2.94 and 2.79, dispatch 1.38, register read 0.77, ready table 0.65,
load return 0.62, counters 0.35, BIST 0.28, register port 0.05. Leakage at
TT is 0.04 mW of the standard cells. A change of threshold voltage moves the
workload power by the cells' internal energy, which is about 28% higher in
SLVT than in LVT. A register costs about 1.1 uW for its clock pin alone,
written or not, and 2,621 of the 5,554 registers keep their value through
the whole workload (2.57 mW), most of them in the fields of the queue
entries above the occupied ones (795 registers), the free lists (240), the
upper counter bits (256) and the load data stages (179).

Hold cells
----------

Release 1.2's layout holds 5,828 hold cells: 3,764 from the tree stage,
2,051 from the repair on global routes and 13 from the routed ECO. FF set
the count of every one of them.

=================================  ========  =========  ===========
Cause (end that the cells feed)    Tree      Routing    ECO
=================================  ========  =========  ===========
Scan links, groups 0 to 3          124       1,697
Register data inputs               3,601     278        13
Macro inputs                       13
Other ends                         26        76
=================================  ========  =========  ===========

Two causes make up most of the count.

* The input-port registers. An input's delay counts from a register near
  the mean arrival, and that register's clock path and the capturing
  register's part at the clock port, so the early and late derates and the
  skew between groups all fall on the hold check. About 580 input-port
  registers needed 45 to 60 ps at FF, which took five to nine ``BUFx2``
  cells each (3,600 cells).
* The repair on global routes pads ends that meet hold narrowly at a margin
  of 0, for coupling. That gave the 2,051 routing cells, most of them on
  scan links, although the routed ECO found hold met there.

Clock insertion
---------------

The mean insertion of ``clk`` at the registers in func was 498.5 ps at SS,
45% of the period.

========================================  =========
Stage                                     ps at SS
========================================  =========
Clock pin to the core multiplexer         135.5
Nine SLVT delays behind the multiplexer   151.6
Buffer ahead of the group gate            31.9
Group gate                                21.2
Four or five levels of LVT buffers        156.9
Leaf wires                                1.4
========================================  =========

The nine delays made the macro clock lead. A lead of cell delay grows with
the corner, and to hold 50 +- 15 ps at both SS and FF the tree stage mixed
RVT delays on the macro branch with SLVT delays on the whole register tree.
The register-port root then needed twelve LVT delays to follow the core
registers.

Synthesis maps each clock root multiplexer to a product of three sums, the
third the consensus of the two clocks. The clock therefore reaches the root
on two pins, whose arcs take 17.5 and 36.4 ps at FF. The timer takes the
fast arc for the launch and the slow one for the capture of every path, and
no common-path credit returns the difference, since the two paths part
before the multiplexer. Every hold check lost about 19 ps at FF to this, and
every setup check about 35 ps at SS. The consensus term itself is needed:
it holds the root still while ``test_mode`` changes with both clocks low.

Changes
-------

Each change was judged at the clock tree stage on one placement, with the
flow's estimates, and by the sign-off's power check on a routed trial
layout. The run record "Release 1.3 power and area" gives every figure.
The changes of the first table did not reach the power target on their
own; the macros' clock gates below did.

================================  ==================================  ==========================
Change                            Saves                               Costs
================================  ==================================  ==========================
Arcs of the root multiplexers'    About 19 ps of false skew at FF on  The root is timed on the
consensus term disabled in the    every check and 50 ps of the        select term's arc, the
constraints                       registers' insertion at SS on       slower one in func
                                  placement wires
One register delay, not nine;     Most of the nine delays' 151.6 ps   The lead at FF is about
the macro lead from an SLVT       of insertion; the port root needs   60% of the lead at SS
macro branch (run 20: one SLVT    3 or 4 delays, not 12
delay kept on the core root)
Register tree of SLVT buffers     Routed skew within 30 ps in every   About 0.3 mW against LVT
                                  scan group, where LVT trees came
                                  out at 36 to 59 ps
Sink clusters of the tree         Leaves no wider than 15 um, whose   More leaf buffers
builder at most 15 um across      routed delay stays near the
                                  estimate
Hold repair with delay cells      2,648 cells fell to 1,185 on the    A little more area per
(``HB1`` to ``HB4``, RVT)         same 642 ends                       cell
No narrow padding on global       The 2,051 cells of routing          The routed ECO pads what
routes (margin just under 0)                                          misses the block margin
================================  ==================================  ==========================

The macro lead changes its target. The macro branch runs on long wires,
whose delay is the same at both corners, while the register tree is all
cell delay. The lead at FF therefore comes out at half to two thirds of the
lead at SS, and no mix of cells on the macro branch alone brings both near
50 ps. What the lead is for is the hold at the macro inputs at FF and the
read path at SS. The target becomes a window per corner, 35 to 65 ps at SS and 15 to 65
ps at FF at every macro clock pin, and the hold into the macro inputs at FF
must be at least the block margin of 6 ps. A macro input that misses it is
padded by the routed ECO with delay cells. Such a pad also delays the
input's long path, which can have little setup room (the BIST's write data
into the payload macros had +101 ps at 1,111 ps), so the clock report gives
the worst setup into the macro inputs beside their worst hold. The flow's
clock report judges all three.

The macros are clocked only in cycles that use them. Each macro's clock
pins take 4.84 of its 5.04 mW of Liberty power at the workload, at every
edge, whether a port is enabled or not, and a disabled edge changes nothing
in the macro. Each macro therefore has a clock gate of its own, enabled by
its read or write enable (the BIST's included), behind the macros' root gate,
which still stops them in shift; the macros hold no scan flops, so the test
enables stay low. The enables come from registers, with over 240 ps of setup
to spare at the macro pins on release 1.3's first layout. On the layout the
gate stands beside its macro's clock pins in place of the pin buffer, sized
to ``ICGx8DC`` to drive them. The gate slows the branch by about 35 ps at SS,
so the lead is made again: one SLVT delay between the core root and the
register tree, whose insertion had 58 ps to spare, then delays in front of
each of four side buffers, trimmed one at a time and never below the aim at
SS, with the aim at 47 ps at SS and 25 ps at FF, the ratio at which the
register tree slows. The register-port side takes the same SLVT cell, so
that it stays balanced against the core at both corners.

A scan chain is headed by the core reset synchronizer's output stage, at the
place where a shift of zeros leaves it holding the core in reset. The
capture edges after a shift then reset the core, so what a shift leaves in
the pipelines never reaches a completion or a result in the first cycles of
the following core reset, which the testbench's resets run checks. On
release 1.3's first final layout, with the chains in placement order alone,
that run failed on the final netlist.

These were tried and not kept.

* The root multiplexers rebuilt as the product of their two select terms.
  Without the consensus term the root pulses once when ``test_mode``
  changes with the clocks stopped, and the testbench's resets run, which
  changes it so between capture and func, saw results on the result bus
  without a micro-op on the final netlist. The consensus term stays, and
  its arcs are disabled in the constraints instead.
* Clock gates in the RTL on the fields of the queue entries and on the load
  data stages. On the workload 2,621 of the 5,554 registers keep their
  value throughout, and each still costs about 1.1 uW for its clock pin,
  the largest share in the fields of the empty queue entries. The gates
  clocked an entry's fields only while a micro-op moved into it or an
  insertion could land on it, and a load stage only when it took a load,
  and saved 1.09 mW on a trial layout (101.31 to 100.22 mW). In a first
  form, which also clocked every occupied entry so that an empty entry's
  fields returned to zero, the locked bench caught 25 of the 30 drawn
  mutants, under the 26 needed, since that term changes nothing at the
  ports. Without it the bench caught 26, but three placements of that
  netlist left 8 to 9% of the die over the global router's capacity and
  could not be routed.
* An LVT register tree. It saved 0.32 mW with the clock gates, but the
  routed trees of three layouts had 36 to 59 ps of skew in a scan group,
  against 30 ps at most.
* Threshold recovery on the global routes: every LVT or SLVT cell whose
  paths kept 40 ps of setup went back to RVT (4,800 to 7,000 cells). The
  workload power rose, from 101.31 to 101.6 mW on one layout, since the
  slower edges cost more in the cells they drive than the RVT cells save.
* The router's power recovery after setup repair, with 50 or 30 ps of
  setup kept. The router took it back on both trials, since it saved no
  area.

These were weighed and not made.

* Scan chains reordered by placement and clock arrival inside their groups.
  Without the false skew and the narrow padding, the scan links need about
  40 hold cells, so a reorder has little left to save.
* Hold fixed by skew. Most of the hold ends are input-port registers, which
  the sign-off holds within 30 ps of the mean arrival and the clock report
  within 20 ps, so their clocks cannot move far enough to spare a cell.

Targets
-------

Release 1.3 is held to these, each measured on release 1.2 and on release
1.3 by the same scripts.

============================================  ==================  ======================================
Target                                        Release 1.2         Judged by
============================================  ==================  ======================================
Workload power at most 100.7 mW               102.79 mW           sign-off goal on ``power_mw``
Mean insertion of ``clk`` in func at SS at    498.5 ps            clock report
most 350 ps
Hold cells of the flow at most 1,880          5,828               target check (hold-cell census)
Standard-cell area at least 3% below release  7,982.8 um2         target check
1.2's (without macros, unused spares, taps
and fill)
Setup at SS at least +20 ps in every mode     +40.7 ps            sign-off goal on ``setup_slack_ns``
Hold at least +6 ps in every mode, SS and FF  +17.4 ps            sign-off goal on ``hold_slack_ns``
Macro clock lead 35 to 65 ps at SS and 15 to  42.8 and 44.4 ps    clock report
65 ps at FF; macro input hold at FF at least
6 ps
Pins and their order as in release 1.2        \-                  pin list check of the LEF abstract
============================================  ==================  ======================================

Every other target of the specification stays as it was: each scan group's
skew within 30 ps in shift, the register-port registers within 20 ps of
group 0's mean in shift and of the core mean in func, SLVT at most 28% of
the cells, at most 30% of scan flops switching, both IR limits, four issues
a cycle, the latencies, the spare islands and the outline.

Release 1.4 speed grade
=======================

Release 1.4 runs ``clk`` at 1,000 ps at SS (0.63 V, 100 C) on a new layout
of release 1.3's function, with ``CONFIG`` reading release ``0x14``.
Release 1.3 stays the 900 MHz part. The architecture is kept: wakeup and
select in one cycle, a result to a dependent in its own cluster on the next
cycle and in the other cluster one cycle later, at most seven cycles from
dispatch to result, and a queue depth of 30. The port budgets stay absolute
(dispatch 445 ps, load return 555 ps, results and completion 500 ps,
register port 5 ns on ``reg_clk``), as do the uncertainties (33 ps setup,
8 ps hold), the 5% derates, ``reg_clk`` at 10 ns and ``test_clk`` at 2.5 ns.
The bounds on the register-port crossings and on the reset inputs are one
core period, so they become 1,000 ps.

Release 1.3 at 1,000 ps
-----------------------

Every path inside the core loses 111 ps, and so does every port path, since
the port budgets do not move with the period. The table gives release 1.3's
final layout (run 20) timed at 1,000 ps at SS with its own parasitics, by
class. The depth counts the cells after the launching register.
``scripts/path_classes.tcl`` writes these figures (``make path-classes``).

=================================  ===========  =====  ======================================
Class                              Slack (ps)   Depth  Worst path
=================================  ===========  =====  ======================================
Wakeup and select loop             -76.1        25     ``rf_src2`` of register read to the
                                                       queue's compaction select (the kill
                                                       compare)
Adder and bypass loop              -61.0        18     bypass select to the result register
Cross-cluster bus                  +265.0       9      result tag to the other cluster
Macro read                         -13.3        11     bank read data to the BIST compare
Macro write and address            -9.7         10     BIST element to payload write data
Dispatch (ports)                   +181.3       2      ``disp_uop`` to the port registers
Load return (ports)                +81.9        2      ``ld_tag`` to the port registers
Results and completion (ports)     +27.5        4      result tag register to ``res_tag``
Control, counters and BIST         -79.5        26     dispatch error to a counter bit
Register port                      +80.2        11     held address to the read word
All of func                        -79.5
Shift and capture, setup           +882.1       0      ``rst_n`` to its synchronizer
=================================  ===========  =====  ======================================

Hold does not move with the period. Release 1.3's worst hold is +28.0 ps at
SS in every mode, and +9.7 ps (func and shift) and +8.5 ps (capture) at FF.

Fixes by class
--------------

Five classes fail, all inside the core and all by less than a tenth of the
period: the two loops, the counters and the two macro classes, whose worst
paths are the BIST's compare and its write data (estimates, since the macro
view is typical only). Reaching the goal of +20 ps takes 96.1 ps on the
wakeup loop, 81.0 ps on the adder loop, 99.5 ps on the counters, 33.3 ps on
the macro reads and 29.7 ps on the macro writes. The ports, the
cross-cluster bus and the test modes keep their margins; the result ports,
at +27.5 ps, are the tightest of them. The fixes are, in order:

* Synthesis at 1,000 ps. Synthesis maps the critical cones of the five
  failing classes to LVT and SLVT cells and larger drives. The trial
  synthesis met 1,000 ps by its estimate of the layout with 4 ps to spare,
  at 48,456 cells against 47,489 (+2.0%), cell area 9,184 against 9,101 um2
  (+0.9%), and 12.2% SLVT cells against 7.0%, well under the limit of 28%.
  The power of the standard cells rises with the faster edges and with
  SLVT's higher internal energy, by an estimated 1 to 2 mW at 1 GHz.
* Placement of the loops. With the timed placement at a density of 0.6,
  the queue's registers spread across the east inner macro column, and the
  wakeup loop's global routes overflowed at that column's west edge (12,755
  tracks over capacity, against 5,584 for release 1.3). The routes then ran
  long and the worst slack on the global routes fell to -305 ps. At a
  target density of 0.55 the placer's routing estimate fell from 1.43 to
  1.25 times capacity in the worst 1% of the die, the overflow to 6,483
  tracks, and the queue stays between the inner columns but for its
  north-east corner. The cost is about 5% more wire.
* RTL retiming. None is planned. A class that still misses on the routed
  layout, with a report that shows a structural cause, gets a register
  stage that keeps every cycle seen at the ports and registers. For the
  counters that means computing the next count a cycle ahead, so that an
  event only selects it; taking the event a cycle later would move the
  count against ``ERROR_CAUSE``, which the interface specification fixes.

The hold repair at FF grows with the faster cells. The count of hold cells
stays under 1,880, and the register-port and macro clocks are balanced by
the same clock-tree steps as in release 1.3.

Loop budgets at 1,000 ps
------------------------

Each loop's own delay, cells and wires, must fit in the period less the
setup uncertainty (33 ps), the goal of +20 ps, the 5% late and early
derates on the clock paths that launch and capture do not share (about
20 ps on 200 ps of tree below the core root), and the skew between its
registers. The wakeup loop's worst path starts in register read (RF stage)
and ends in the queue, which lie in different scan groups, so their group
gates part below the root. With 30 ps allowed for that skew and the 5% late
derate on the loop itself, the loop may take (1,000 - 33 - 20 - 20 - 30) /
1.05 = 854 ps, against the 970 ps of the budget at 1,111 ps. The same holds
for the adder and bypass loop, whose registers share one cluster's group.

Release 1.3's layout shows what the loops take at 1,000 ps: the wakeup
loop's worst path needs 1,043 ps with its derates and clocks and the adder
loop's 1,028 ps, 96 and 81 ps over what reaches the goal. The earlier
estimates of this specification (about 1,500 ps in RVT for the wakeup loop,
about 550 ps for the ALU loop) were gate counts before layout and are
replaced by these figures. Release 1.3 met 1,111 ps with 4.5% of its cells
in SLVT, so most of the loops' cells were RVT and LVT. The path-class report
of the routed layout (``make path-classes``) judges each loop, and the
clock report gives the groups' mean arrivals in func.

Power and drop at 1 GHz
-----------------------

The sign-off measures power over the bench's steady four-issue window, in
which every macro is read and written each cycle (``make macro-activity``
shows it from the window's activity). Release 1.3 draws 108.64 mW there at
1,112 ps, 120.8 pJ a cycle: 83.11 mW in the macros (61.51 mW Liberty power
and 21.6 mW added, 1.8 mW per macro) and 25.53 mW in the standard cells.
The static drop is 2.053% on VDD and 1.714% on VSS.

At 1,000 ps the macros' Liberty power and the standard cells' dynamic power
scale with the clock, and the 1.8 mW added per macro and the leakage do
not. The limits add 1.8 mW per macro as a fixed figure, so the sign-off
counts it so. The requirements give that figure at full rate, which at
1 GHz would be 2.0 mW (2 pJ a cycle), so the run record also gives the
power and drop with 2.4 mW more for the twelve macros, as an estimate.

The estimate for release 1.4 is 68.4 + 21.6 = 90.0 mW in the macros and
29.4 to 30.4 mW in the standard cells (28.4 mW scaled, and 1 to 2 mW for the
faster cells), 119 to 121 mW in all. The budget is 5% above release 1.3's
energy a cycle: 126.8 pJ, so 126.8 mW at 1,000 ps. That compares like with
like only in part, since the fixed 21.6 mW is 24.0 pJ a cycle at 1,112 ps
and 21.6 pJ at 1,000 ps.

Static drop scales with current, so the drop at 120 mW is about 2.27% on
VDD. The IR limit binds before the power budget: 2.4% is reached at about
127.0 mW, and at 129.2 mW (the budget with 2.0 mW per macro) the drop would
be 2.44%. If the drop passes 2.4%, the grid needs more metal between the
bumps and the middle macros of the outer columns, where the worst drop
lies, first wider M7 straps over those macros, since M8 and M9 already
carry straps of the widest width at their spacing.

Targets
-------

Release 1.4 is held to these, each measured on release 1.3 and release 1.4
by the same scripts.

============================================  ==================  ======================================
Target                                        Release 1.3         Judged by
============================================  ==================  ======================================
``clk`` at 1,000 ps in every functional mode  1,111 ps            sign-off goal on ``period_ns``
and in the bench and power check
Setup at SS at least +20 ps in every mode     -79.5 ps at         sign-off goal on ``setup_slack_ns``
                                              1,000 ps
Hold at least +6 ps in every mode, SS and FF  +8.5 ps             sign-off goal on ``hold_slack_ns``
Static drop within 2.4% per rail at the       2.053%, 1.714%      sign-off IR check
window's power
Energy a cycle in the window at most 5%       120.8 pJ            sign-off goal on ``power_mw``
above release 1.3's (126.8 mW at 1,000 ps)                        (at most 126.8)
SLVT at most 28% of cells                     4.49%               own SLVT check
Standard-cell area at most 8% above release   7,566.95 um2        target check
1.3's (at most 8,172.3 um2)
Hold cells of the flow at most 1,880          1,114               target check (hold-cell census)
Pins and their order as in release 1.3        \-                  pin list check of the LEF abstract
============================================  ==================  ======================================

Every other target of release 1.3 stays: each scan group's skew within 30
ps in shift, the register-port registers within 20 ps of group 0's mean in
shift and of the core mean in func, the macro clock lead window at SS and
FF with the macro input hold, judged on the routed tree, the mean insertion
of ``clk`` at SS at most 350 ps, four issues a cycle and the latencies, the
spare islands, and the outline.

Outline B
=========

Outline B is the same slice, with the same RTL, clocks, modes and targets,
laid out for a core floorplan that gives the block less width. Its die is
1.25 times as wide as it is tall and has outline A's area. Outline A stays
the main layout, and both are built and signed off from one checkout. The
flow's stage scripts serve both outlines. Each outline's own settings
(outline, macro slots, pins, M7 bands, bump sites and the macro clock
branch's routed rise) lie in ``flow/outlines/a.tcl`` and ``flow/outlines/b.tcl``,
and ``make OUTLINE=b`` builds outline B in ``build/b``.

Die and core
------------

On outline A's grids (row pairs of 0.54 um, the 0.432 um site and macro
grid) and with its margins (0.864 um at the sides, 1.08 um at the north and
south edges), the outline nearest to 1.25 to 1 at outline A's area is a die
of 156.384 by 125.280 um around a core of 154.656 by 123.120 um.

=================  ======================  ======================
Figure             Outline A               Outline B
=================  ======================  ======================
Die                176.256 x 111.240 um    156.384 x 125.280 um
Die area           19,606.7 um2            19,591.8 um2
Aspect             1.584                   1.248
Core               174.528 x 109.080 um    154.656 x 123.120 um
Cell rows          404                     456
=================  ======================  ======================

The starting utilization stays at 48%, since the die area barely moves.

Macros
------

The data flow is the same as in outline A, so the arrangement is the same:
dispatch enters from the north, the queue lies between the clusters, each
cluster's datapath lies between its two macro columns, and results leave
to the south. Each cluster keeps its six macros in two columns of three:
the outer column (three register-file banks) at the core's side edge with
its pins facing in, and the inner column (the two payload macros of the
cluster's lanes on the queue side, with the fourth bank south of them)
facing the outer column. A column of three is about 86 um tall with its
gaps, so about 37 um of the taller core is left for rows above and below
it, against about 23 um in outline A. A column of four would fit the height (115.2 um), but
it would part a cluster's banks from its datapath.

The inner columns stand 36 um from the outer ones, centre to centre,
against 40 um in outline A. The queue between them is then 65.9 um wide and
123.1 um tall (8,120 um2), against 77.6 by 109.1 um (8,460 um2) in outline
A, and each cluster's datapath 27.6 um wide against 31.6 um, 3,400 um2 of
rows between its columns against 3,450 um2. Outline A's pitch would have
left the queue 57.9 um wide (7,130 um2, 16% less than outline A's) and
would have given the clusters more than they use.

Pins
----

Every edge keeps outline A's order of pins. The north edge carries the
dispatch slots 0 and 1, then ``disp_credit[1:0]``, ``clk``, ``rst_n`` and
``disp_credit[2]`` at the middle, then slots 2 and 3, spread over outline
A's span of 70.5 um, so the 393 pins keep their spacing of about 0.18 um.
The south edge carries lanes 0 and 1 under cluster 0, the two load ports
between the inner columns and lanes 2 and 3 under cluster 1. The clusters'
stretches are 25.6 um for 168 pins each (0.15 um a pin, against 0.18 um)
and the load ports' 63.9 um for 146 pins (0.44 um, against 0.52 um). The
west edge takes outline A's places: the register port from 4.6 um up, below
the macro column, and the test and scan pins, which lay above outline A's
middle, 14.016 um higher (the added 14.04 um rounded to the 0.192 um
common pitch of the M4 and M6 tracks), above the column as before.
``signoff/koshi_iex_b_pins.txt`` lists outline B's pins as its first
accepted abstract gave them. It is committed and not written again by the
build, so the pin list check holds every later abstract to it, place by
place, and a second check compares the order of every edge with outline
A's list.

M7 bands
--------

The load-store buses that cross the slice do not shrink with the block, so
outline B keeps outline A's bands: six bands of 155 tracks (9.92 um), each
holding 153 bus tracks, 918 in all, beside the macro columns as in outline
A. They cover 59.5 um, 38.1% of outline B's width, against 33.8% of outline
A's. The M7 left to the block's own signals falls from 116.7 um to 96.9 um
of width, most of it over the queue (45.1 um between the inner columns'
bands).

Bumps and the power grid
------------------------

The power grid is outline A's, with the same straps on every layer, found
by query from the outline's macros and bands. M8 and M9 already carry the
widest straps that the rule deck allows at their spacing, so the grid
cannot widen there.

The bumps lie on the chip's 50 um grid, VDD and VSS alternating. A width of
156.4 um is 6.4 um more than three pitches, so four bump columns fall on
the block only where the grid's column lies within 6.4 um of its west edge.
Outline B must therefore sit on the chip's grid with a bump column 3.192 um
inside its west edge and a bump row 12.640 um inside its south edge. It
then has four columns (x = 3.192, 53.192, 103.192 and 153.192 um) and three
rows (y = 12.640, 62.640 and 112.640 um), six bumps for each rail as in
outline A, with the outer columns over the outer macro columns. The bump at
(3.192, 12.640) um is VSS, and the rails alternate from it along both
axes. A shift of one pitch or a mirrored placement would swap the rails,
which the sign-off does not cover. The pads of
the outer columns overhang the die by 4.8 um, and the block is fed on the
M9 straps under the part of each pad that lies over it. At other offsets
the block gets three columns and two or three rows, three or four bumps a
rail, and its drop is not signed off there. The integration notes give
this as a placement condition.

The grid is sized by the flow's floorplan IR stage at 1.25 times release
1.4's power in the four-issue window with 2.0 mW for each macro (151.9 mW),
against the 3% limit. Outline B reads 2.69% there, against 2.85% for
outline A, so outline A's grid serves it. The sign-off then judges the drop
at the window's power against 2.4%, with every macro read and written each
cycle.

Clock
-----

The clock tree is outline A's: the root multiplexers and the group gates at
the die's centre, 78.2 um from the side edges and 62.6 um from the north
and south edges, against 88.1 and 55.6 um in outline A, so the farthest
register lies about as far from the root (about 141 um against 144 um,
Manhattan). The register insertion is expected within 10 ps of outline A's
313.8 ps at SS. The macro branch keeps its four sides, one for each quarter
of the die, each trimmed on its routed rise. Each outline has its own rise
for each side, measured on its own routed layouts. Outline B's final layout
was built with outline A's figures, and its own, measured on that layout,
stand in its settings for a later layout.

Spare islands
-------------

The islands are placed by the same stage and settings, on the free rows
that the outline leaves: 75 islands of 14 cells on the final layout (run
29), 1.74% of the cells, with every register within 18.17 um of an island.
The ECO stage's trial edit lists are written from outline B's own spares
(``tests/eco/outline_b``).

Path classes
------------

The table gives outline A's routed slack at SS in func by path class (run
27) and the change expected in outline B, with the fix planned for a class
that would fall under the goal of +20 ps.

=================================  =========  ==============================  ======================================
Class                              Outline A  Expected in outline B           Fix if it falls under +20 ps
=================================  =========  ==============================  ======================================
Wakeup and select loop             +50.9      -10 to -25 ps: the queue is     More of the loop in SLVT (the share
                                              15% narrower and 13% taller,    is 15.7% of 28%); then the inner
                                              and the broadcast reaches       columns at 34 um, a wider queue
                                              every comparator
Adder and bypass loop              +56.8      -5 to -15 ps: the datapath is   More of the loop in SLVT; then the
                                              4 um narrower and 14 um         inner columns at 38 um, a wider
                                              taller                          datapath
Cross-cluster bus                  +266.6     +10 to +20 ps: the clusters     none needed
                                              are 16 um closer
Macro read (estimate)              +80.2      within 10 ps                    none needed
Macro write and address (est.)     +115.1     within 10 ps                    none needed
Dispatch (ports)                   +222.7     within 10 ps: same span         none needed
Load return (ports)                +140.2     within 10 ps                    none needed
Results and completion (ports)     +76.6      within 10 ps                    none needed
Control, counters and BIST         +47.8      -5 to -15 ps: the control       More of the counters in SLVT
                                              logic spreads over a taller
                                              queue
Register port                      +286.3     within 10 ps                    none needed
=================================  =========  ==============================  ======================================

The worst classes keep 28 to 31 ps over the goal in outline A. The queue's
change is the largest risk, so it is judged on outline B's placement and
global routes before detailed routing, which starts only with no overflow
(the route stage's own rule). The two loops pull the inner columns in
opposite directions: every 2 um of pitch moves 4 um of width between the
queue and the two datapaths, 2 um each. A move is taken only for the loop
with the smaller slack on the global routes, and only if the other loop
keeps at least +20 ps there. More SLVT is a change of synthesis, which both
outlines share, so it would be signed off again on outline A too.

The first placement of outline B (run 28) read +4.4 ps at SS on placement
wires, and the final one (run 29, with the west pins moved onto the
tracks) -28.8 ps, against -7.9 ps for outline A's final layout at the same
stage. Every target of the placed layout passed on both. The run record
"Outline B" gives the routed figures by class.

Targets
-------

Outline B is held to release 1.4's targets, each measured on both outlines
by the same scripts, except that its own outline (1.25 to 1 within 1% at
outline A's die area) replaces the 1.6 to 1 of outline A and release 1.3's
pin order is kept as outline A has it. Power and standard-cell area are
held to 3% over outline A's and also to release 1.4's own bounds (126.8 mW
and 8,172.3 um2), whichever is lower. Both outlines' limits count 2.0 mW a
macro, so their power compares on one macro figure. Outline B's goals stand
in ``signoff/koshi_iex_b.toml`` beside its locked limits.

==========================================  ======================================
Target                                      Judged by
==========================================  ======================================
``clk`` at 1,000 ps; setup at least +20 ps  sign-off goals on ``period_ns`` and
at SS in every mode; hold at least +6 ps    ``setup_slack_ns`` and ``hold_slack_ns``
in every mode at SS and FF
Functional static drop within 2.4% per      sign-off IR check, with 2.0 mW a macro
rail in the window
Power in the window at most 3% above        sign-off goal on ``power_mw``
outline A's
Shift drop within 3% with at most 30% of    own shift IR check
scan flops switching
SLVT at most 28% of cells                   own SLVT check
Standard-cell area at most 3% above         target check
outline A's; hold-fix cells at most 1,880
Scan group skew, register-port clock,       clock report, SS and FF
macro lead window and input hold,
register insertion at most 350 ps
Spares 1 to 2%, every register within       target check; ``make eco-faults``
20 um of an island
Die area 19,500 to 19,700 um2 and aspect    sign-off goal on the die area; target
1.25 within 1%; the M7 bands                check
Each interface on its edge in outline A's   pin list check and the pin order
order                                       check
Four issues a cycle and the latencies;      locked testbench; own scan, BIST and
scan shift and BIST on the final netlist    reset checks; sign-off DRC, LVS and
with and without routed delays; four-state  routing
reset; DRC, LVS and routing clean
==========================================  ======================================
