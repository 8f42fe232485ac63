=========================
Koshi-IEX specification
=========================

Koshi-IEX is the integer issue-and-execute slice of an out-of-order server
core. Rename sends it up to four 96-bit micro-ops a cycle over a credit link.
The slice holds them in one compacting, age-ordered issue queue, issues up to
four a cycle to four 64-bit ALU lanes, and drives four result buses and four
completion buses. Two load-return ports write load data into the register
file and wake the load's dependents.

The block is built flat in ASAP7 at 900 MHz (1.111 ns at SS, 0.63 V,
100 C). It holds about 48,000 standard cells and twelve ``fakeregfile_64x64``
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
cycle. The period is 1,111 ps and the setup uncertainty 33 ps, which leaves
1,078 ps at SS. The loop is budgeted at 970 ps, and the 108 ps left cover the
5% late derate on the loop (about 49 ps) and the skew between the queue's
registers. Gate by gate the loop is about 1,500 ps in RVT cells and 1,190 ps
in LVT, so it closes only with SLVT cells. About 20% of the cells are planned
as SLVT, against the limit of 28%.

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
one-cycle loop, estimated at about 550 ps. The transfer registers carry
256 bits (two lanes of 64 bits each way) across the queue.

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
``clk``                           1.111 ns  Core logic and every macro
``reg_clk``                       10 ns     Register port, asynchronous to
                                            ``clk`` and ``test_clk``
``test_clk``                      2.5 ns    Scan shift and capture
``shift_clk0`` to ``shift_clk3``  10 ns     Group clocks in shift, defined for
                                            timing only
================================  ========  ==================================

The core root is ``test_mode ? test_clk : clk`` and the register-port root is
``test_mode ? test_clk : reg_clk``, each through the clock multiplexer
wrapper. The PDK has no clock multiplexer cell, so the wrapper holds plain
logic, which cannot glitch in use because ``test_mode`` is static. The
synthesized multiplexer keeps a consensus term through which the unselected
clock reaches the root, so each mode's constraints hold that clock at 0 and
the top level must hold it low. The core root feeds the four group clock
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
the sign-off's IR check does, at that power, on the placed layout.

Clock tree
----------

The four group gates, the macro gate and the register-port gate sit near the
centre of the core under the clock pin. Each group is a compact region where
it can be, so its tree stays short. Group 0 is cluster 0 with the control
block, group 3 cluster 1 with the load data registers, group 1 the queue in
the middle, and group 2 the dispatch and RF logic around it.
The macros have a hold requirement of about 50 ps at their pins. Their clock
is built to arrive 50 ps earlier than the registers' mean arrival of
``clk``, within 15 ps, at both SS and FF, which saves hold buffers at the
macro inputs and helps the read path. A lead made of cell delay grows with
the corner, by about 1.85 times from FF to SS in the tree's LVT cells, so a
lead set on one corner leaves the other outside the window (110 ps at SS
against 59.6 ps at FF on the layout of release 1.0). The macro branch is
therefore built of RVT buffers, which slow about 1.9 times from FF to SS, and
the registers are delayed behind the core multiplexer by SLVT buffers, which
slow about 1.7 times. The tree stage chooses how many steps of each to put
in so that the lead is right at both corners; routing adds about 20 to 25 ps
to the lead estimated on placement wires, and the stage aims that much
lower. What the lead buys is given per corner in the run record "Release 1.1
clocks": the macro input hold at FF and the setup of the write and read
paths at SS.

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
the core mean; the macro clock lead within 50 +- 15 ps.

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
Period, setup and hold uncertainty  1,111 ps, 33 ps, 8 ps, with a 5% derate
                                    early and late
Block hold margin                   6 ps beyond the uncertainty, every mode,
                                    SS and FF
Wakeup and select loop              970 ps of 1,078 ps at SS, with SLVT on the
                                    loop
ALU loop                            about 550 ps (estimate)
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

The RTL is frozen at the commit that holds idle low while credits are
granted (the last change to ``rtl/``). Any later change to the function is
made as an ECO: the frozen RTL and scripts stay as they are, and the change
is a patch applied to a copy with its own sign-off configuration.

Release 1.2 metal ECO
=====================

Release 1.2 adds two register-port functions to release 1.1 in metal alone:
the release number in ``CONFIG`` bits [23:16] (``0x12``) and ``ERROR_CAUSE``
bit 3, which records an access to an address outside the register map. The
interface specification, sections "Release number" and "Unmapped accesses",
defines both. Release 1.1's placement, cells, M1 and supply grid are frozen,
so the change is built from the spare cells of islands 59 and 60, which lie
beside the read-data registers of the register port and the address decode
of ``u_control``.

The RTL change stands as the patch ``eco/koshi_iex_eco1.patch`` against the
frozen sources. It adds the package constant ``RELEASE``, the register
``error_unmapped`` and a decode of the seventeen mapped addresses to
``koshi_control``, and the two fields to the read multiplexer. The patch also
holds the testbench and model changes.

Points of the change
--------------------

The equivalence check of release 1.1's routed netlist against the patched
RTL, with the patched synthesis as hints, ends not equivalent. It names
``reg_rdata[17]`` as the first output that differs and the new register as
the golden register without a partner. Its list of 4,643 differing points
follows from the register pairing that fails once the new register has no
partner, so it does not locate logic. The cones were therefore evaluated
over the address, write, data bit 3, request, done and reset registers
(``scripts/eco_functions.py``), which gave these points and the existing
nets that serve them.

======================================  ======================================
Point in the 1.1 netlist                Change
======================================  ======================================
``read_hold[17]`` and ``[20]``, data    OR the ``CONFIG`` decode (net
input B2 of their AO32 multiplexers     ``_012717_`` is its complement) into
(``_062631_``, ``_062652_``)            the read data
``read_hold[3]``, B2 of ``_062533_``    OR bit 3 under the ``ERROR_CAUSE``
                                        decode (``_012696_`` is its
                                        complement) into the read data
New register ``error_unmapped``         Spare flop with next state
                                        ``(core out of reset and bit and not
                                        clear) or (access and unmapped)``
======================================  ======================================

The unmapped decode reuses the synthesized page decodes: ``_012685_``
(address bits 15:4 clear), ``_012688_`` (page 0x40), ``_008052_`` and
``_008053_`` (pages 0x10 and 0x20 below bit 8), ``net4920`` (bits 15:8
clear), ``_008771_`` (word aligned) and ``_012702_`` (address 0x30). An
address is mapped when it is word aligned and in pages 0x00, 0x10, 0x20 or
0x40, or is 0x30. The access (``_006850_``) already holds the synchronized
request, so the new register samples the register-port address only under
the qualifier of the existing crossing. The clear uses the write
(``_013878_``), the ``ERROR_CAUSE`` decode (``_012695_``) and write data bit
3 (``net3038``, inverted), and the core reset is ``net7332`` (1 out of
reset).

Spare cells of the ECO
----------------------

The edit list ``eco/koshi_iex_eco1.edit`` uses 13 spare cells and the tie-high
of island 59. Every cell lies within 7.3 um of the cells it drives (origins,
Manhattan distance), against the 20 um reach that the islands are spaced for.

======  =============  =====================================================
Island  Cells          Function
======  =============  =====================================================
60      flop           ``error_unmapped``, QN output
60      AO22           next state
60      NOR2, NOR2     clear of bit 3, bit kept unless cleared
60      NAND2          write of ``ERROR_CAUSE``, inverted
60      AOI22, NAND2   pages 0x10 to 0x2F, all mapped pages
60      OAI22          read data bit 3
60      BUF            scan chain link after the spare flop, for hold
59      NOR2           pages 0x00 and 0x40, inverted
59      AOI22          unmapped (its B2 tied high)
59      NAND2, NAND2   read data bits 17 and 20
======  =============  =====================================================

A first mapping took the flop from island 54 beside ``error_cause``. Two of
its cells then drove cells 28.1 and 32.1 um away, beyond the reach, so the
flop and its logic moved to island 60.

The old data inverters of the three read-data bits (``_062532_``,
``_062630_``, ``_062651_``) keep their place and drive nothing, because no
cell may be removed.

Clock and scan of the spare flop
--------------------------------

The spare flop takes ``clknet_leaf_8__006322_``, the group 0 leaf that
clocks ``read_hold[3]`` and ``read_hold[5]``, and the scan enable net
``net8082`` of the same registers. It joins chain 3 between them: its scan
input takes the hold buffer that fed ``read_hold[5]``, and its QN drives
``read_hold[5]``'s scan input through the spare buffer. Chain 3 grows from
371 to 372 flops and group 0 from 1,485 to 1,486. The ECO stage traces the
chain file from the patched netlist (``scripts/scan_chains_traced.py``), and
the abstract writes the scan definition from it.

Frozen layout
-------------

The ECO's sign-off configuration compares the patched layout with release
1.1's routed layout as ``make`` rebuilds it. It keeps placement, base
layers (cells, fill and M1), pins, pin order, outline, ports and the clock
tree, with the spare flop as the one new clock sink. Only the wiring layers
M2 to M7 and vias V1 to V6 may change, as the integration notes allow. No
cell is added, removed, moved or resized, and at most 60 nets are rerouted:
the edit list touches 40 nets, and the router may rework a few beside them.
