=====================
Koshi-IEX interface
=====================

Koshi-IEX talks to rename over a credited dispatch port, takes load data on
two load-return ports, and drives four result buses and four completion
buses, all on ``clk``. Settings, counters and the memory BIST are reached
through a register port on its own clock. The test pins are used only in
shift and capture.

Ports
=====

Every output except the constant bits of ``res_tag`` comes straight from a
register, and every synchronous input goes straight into a port register.

============  ===  =====  ========  ==========================================
Port          Dir  Width  Clock     Meaning
============  ===  =====  ========  ==========================================
clk           in   1                Core clock, 1.000 ns
rst_n         in   1      async     Core reset, active low
reg_clk       in   1                Register-port clock, 10 ns, asynchronous
                                    to ``clk`` and ``test_clk``
reg_rst_n     in   1      async     Register-port reset, active low
test_clk      in   1                Scan clock, 2.5 ns
test_mode     in   1      static    1 in shift and capture
scan_en       in   1      test_clk  1 in shift
scan_in       in   16     test_clk  Chain inputs (unused in RTL, stitched in
                                    the layout)
scan_out      out  16     test_clk  Chain outputs (tied 0 in RTL)
disp_valid    in   4      clk       Slot s valid, slot 0 oldest
disp_uop      in   384    clk       Slot s is ``disp_uop[96*s +: 96]``
disp_credit   out  3      clk       Credits granted in this cycle (0 to 7)
ld_valid      in   2      clk       Load-return port p valid
ld_tag        in   16     clk       Port p is ``ld_tag[8*p +: 8]``
ld_data       in   128    clk       Port p is ``ld_data[64*p +: 64]``
res_valid     out  4      clk       Lane L writes register ``res_tag[8*L +: 8]``
                                    with ``res_data[64*L +: 64]``
res_tag       out  32     clk       Bits ``8*L+7:8*L+6`` are the constant L
res_data      out  256    clk
cmp_valid     out  4      clk       Lane L completes the micro-op with
                                    reorder-buffer index ``cmp_rob[8*L +: 8]``
cmp_rob       out  32     clk
cmp_status    out  8      clk       Lane L is ``cmp_status[2*L +: 2]``. Bit 0
                                    signed overflow (ADD, SUB), bit 1
                                    undefined function.
reg_req       in   1      reg_clk   Four-phase request
reg_write     in   1      reg_clk   1 write, 0 read, held with ``reg_req``
reg_addr      in   16     reg_clk   Byte address, held with ``reg_req``
reg_wdata     in   32     reg_clk   Write data, held with ``reg_req``
reg_ack       out  1      reg_clk   Four-phase acknowledge
reg_rdata     out  32     reg_clk   Read data, valid while ``reg_ack`` is 1
                                    after a read
============  ===  =====  ========  ==========================================

The ``clk`` inputs have an external delay of up to 445 ps (dispatch) and
555 ps (load return), and the ``clk`` outputs leave 500 ps for results and
completion and 445 ps for ``disp_credit``. The register port has 5 ns on each
side of ``reg_clk``.

In this document cycle ``c`` of ``clk`` runs from one rising edge to the
next. An input valid in cycle ``c`` is sampled at the edge that ends it, and
an output loaded at that edge is seen in cycle ``c+1``. The queue depth is
called ``DEPTH`` throughout and can be read from ``CONFIG``.

Micro-op
========

========  ===========  =======================================================
Bits      Field        Meaning
========  ===========  =======================================================
7:0       dst          Destination register. ``dst[7:6]`` is the lane.
15:8      src1         First source
23:16     src2         Second source
24        src1_use     Operand A = ``R[src1]`` if 1, else 0
25        src2_use     Operand B = ``R[src2]`` if 1 and ``imm_use`` is 0,
                       else 0
26        dst_write    Writes ``dst`` and drives ``res_*``
27        load         Load marker, takes no entry (see below)
28        imm_use      Operand B = sign-extended ``imm``, ``src2`` ignored
31:29     reserved     Ignored
37:32     func         Function code
39:38     reserved     Ignored
47:40     rob          Reorder-buffer index, returned on ``cmp_rob``
63:48     reserved     Ignored
95:64     imm          32-bit immediate
========  ===========  =======================================================

======  =====  ================================================================
Code    Name   Result (64 bits)
======  =====  ================================================================
0       ADD    A + B, status bit 0 on signed overflow
1       SUB    A - B, status bit 0 on signed overflow
2       AND    A and B
3       OR     A or B
4       XOR    A xor B
5       SLL    A shifted left by ``B[5:0]``
6       SRL    A shifted right logically by ``B[5:0]``
7       SRA    A shifted right arithmetically by ``B[5:0]``
8       SLT    1 if A < B signed, else 0
9       SLTU   1 if A < B unsigned, else 0
10-63   none   0, status bit 1
======  =====  ================================================================

A source is used when it is ``src1`` with ``src1_use`` set, or ``src2`` with
``src2_use`` set and ``imm_use`` clear. A micro-op waits only for its used
sources. After a core reset every register counts as ready and its value is
undefined until written.

Dispatch and credits
====================

Transfers
---------

Rename puts up to four micro-ops on the port in one cycle, in program order
with slot 0 oldest. Valid slots need not be contiguous. There is no stall
signal. Rename may send a micro-op only with a credit, and the slice grants
credits on ``disp_credit``. A credit seen on ``disp_credit`` in cycle ``c``
may be used in any cycle after ``c``, one micro-op per credit, and every
micro-op uses one credit, load markers included.

A micro-op with ``load`` clear completes once on ``cmp_*``. It also drives
``res_*`` in the same cycle when ``dst_write`` is set. A micro-op with
``dst_write`` and ``load`` both clear computes and completes but writes
nothing.

Rules for rename
----------------

The slice relies on these rules and does not check the last three. A
testbench that breaks them gets undefined results.

* Every micro-op of a group goes to a different lane (``dst[7:6]``). A load
  marker counts as a micro-op of lane ``dst[7:6]``.
* A micro-op never uses its own ``dst`` as a source.
* A tag is given to a new producer (a micro-op with ``dst_write`` or
  ``load`` set) only after its previous producer has completed, or its load
  has returned, and every older micro-op that reads the tag has reached EX,
  the cycle before its completion. Freeing a tag when its successor
  commits, as ordinary renaming does, meets this rule.
* The load return for a marked tag is on its port no earlier than the cycle
  after the marker was on the dispatch port (see `Load returns`_).

Credit grant
------------

The slice counts credits outstanding, the credits it has put on
``disp_credit`` minus those released. A credit is released in the cycle
below, and a release in cycle ``c`` can be granted again on ``disp_credit``
in ``c+1``.

========================================  ====================================
Micro-op                                  Released in
========================================  ====================================
Queued micro-op                           The RF cycle in which its pick is
                                          confirmed, its completion cycle
                                          minus 3
Load marker                               Its IN cycle, the cycle after it is
                                          on the port
Dropped as a second micro-op for a lane   Its IN cycle
Dropped for lack of credit                Nothing, because it held no credit
========================================  ====================================

In every cycle ``c`` the slice grants

    ``G(c) = max(0, min(7, L(c) - (O(c) - Rel(c))))``

credits, shown on ``disp_credit`` in ``c+1``. ``O(c)`` is the sum of
``disp_credit`` over every cycle up to and including ``c`` minus every
release before ``c``, ``Rel(c)`` is the number released in ``c``, and
``L(c)`` is the ``ENTRY_LIMIT`` in force in ``c``. ``G(c)`` is 0 while the
core is in reset and while BIST is active. A micro-op that is on the port in
cycle ``n`` with ready sources and no conflict releases its credit in
``n+3``, and the credit is back on ``disp_credit`` in ``n+4``.

After a core reset the count is 0. ``disp_credit`` is 0 in the first cycle
out of reset (cycle ``R``, see `Core reset`_). With ``ENTRY_LIMIT`` above 0
it is first non-zero in ``R+1``, the second cycle after the last cycle in
reset. With no traffic and
``ENTRY_LIMIT`` at its reset value of 30, ``disp_credit`` carries 7, 7, 7, 7 and 2 in ``R+1``
to ``R+5`` and 0 after that. Rename starts from no credits after the reset,
and credits shown before ``R+1`` are void.

Entry limit
-----------

A write to ``ENTRY_LIMIT`` performed in cycle ``k`` governs the grant from
``k+1``. Credits already sent stay valid and are never taken back. Lowering
the limit below the count withholds every new credit until the count has
fallen below the new limit, and then the grant resumes by the rule above.
Raising it grants the difference from the next cycle, up to 7 a cycle. With
``ENTRY_LIMIT`` at 0 no credit is granted, but rename keeps the credits it
holds, so the count reaches 0 only after rename has used them or the core
has been reset.

Protocol errors at dispatch
---------------------------

The slice checks each group in its IN cycle, in this order:

1. Credits. Rename holds the credits seen on ``disp_credit`` before the
   cycle in which the group is on the port, minus the micro-ops that passed
   this check in earlier cycles. If
   the group has more valid slots than that, the youngest are dropped until
   it fits, and ``ERROR_CAUSE`` bit 0 is set. These micro-ops take no
   credit.
2. Lanes. Among the micro-ops left, where two or more go to one lane, the
   oldest is kept and the others are dropped. Each of them takes a credit
   and releases it in the same IN cycle, and ``ERROR_CAUSE`` bit 1 is set.

A dropped micro-op has no other effect. It takes no entry, clears no ready
bit, and never completes. ``CNT_PROTOCOL_ERROR`` adds one for each
``ERROR_CAUSE`` bit raised in a cycle, so a group that breaks both rules adds
2 however many slots it loses.

Load markers and their dependents
---------------------------------

A micro-op with ``load`` set marks the destination that a load return will
fill. In its IN cycle it clears the ready bit of ``dst`` and releases its
credit. It takes no entry, writes nothing, broadcasts nothing and never
completes. Every micro-op that uses that register, whether it is dispatched
in the same group (in a younger slot) or later, waits until the load return
with that tag and then reads the loaded value. An older slot of the same group
must not use that register. Every micro-op with
``dst_write`` or ``load`` set clears the ready bit of its ``dst`` in the same
way, and younger slots of its group see that register as not ready.

Load returns
============

A load return on port ``p`` is valid in cycle ``r`` with its tag and data.
There is no stall and no credit. The slice broadcasts the tag in ``r+1``,
which wakes its dependents and holds lane ``tag[7:6]`` for that cycle. The
load drives ``res_valid``, ``res_tag`` and ``res_data`` of lane ``tag[7:6]``
in ``r+5``, and never ``cmp_valid``. A dependent in the lane's own cluster can
be on the result bus from ``r+6``, and one in the other cluster from ``r+7``.
Loads are never replayed.

Both ports may be valid in one cycle for different banks, and both are taken
in no particular order. Two valid returns for one bank (``tag[7:6]`` equal)
in one cycle must not occur. If they do, port 0 is taken, port 1 is dropped
with no wakeup, no write and no result, ``ERROR_CAUSE`` bit 2 is set, and
``CNT_PROTOCOL_ERROR`` adds one.

The return for a tag marked by a load marker must come after the cycle in
which the marker was on the dispatch port. A return in that same cycle is
broadcast in the marker's IN cycle, where the marker's clear of the ready
bit wins. Dependents already in the queue are woken, but every later
dependent finds the bit clear and waits forever.

Results and completion
======================

Lane ``L`` drives bit ``L`` of ``res_valid`` and ``cmp_valid`` and the
fields at offset ``L``. A micro-op completes in its WB cycle. A micro-op on
the port in cycle ``n`` with ready sources and no conflict is on the buses in
``n+6``. A same-bank pair (both used sources are different registers of one
bank) is on the buses in ``n+7`` at the earliest. A micro-op that waits for
a source or is replayed comes out later, and the slice guarantees progress,
so every queued micro-op completes. A dependent in its producer's cluster can
complete one cycle after the producer, and one in the other cluster two
cycles after.

==============================  =========  =========  ========================
Transfer                        res_valid  cmp_valid  Fields
==============================  =========  =========  ========================
Micro-op with ``dst_write``     1          1          dst, result, rob, status
Micro-op without ``dst_write``  0          1          rob, status
Load return                     1          0          tag, data
==============================  =========  =========  ========================

There is no stall. A lane drives at most one transfer a cycle. Completions
leave in issue order within a lane and in no fixed order across lanes, and
the reorder buffer matches them by ``cmp_rob``. ``cmp_status`` bit 0 is 0 for
every function other than ADD and SUB.

``res_tag[8*L+7:8*L+6]`` is always L, because lane L writes only bank L.
While ``res_valid[L]`` is 0, ``res_tag[8*L+5:8*L]`` and the lane's
``res_data`` keep the values of the lane's last result transfer. While
``cmp_valid[L]`` is 0, the lane's ``cmp_rob`` and ``cmp_status`` keep the
values of its last completion. A core reset does not clear them, but a
transfer due in ``t+3``, which the reset cancels, still loads them (``t`` as
in `Core reset`_). They are unknown until a lane's first transfer after
power-up.

Register port
=============

Handshake
---------

The port is a four-phase handshake on ``reg_clk``, and only one access is in
progress at a time.

1. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
   set, and hold all four until ``reg_ack`` rises.
2. The slice performs the access in one ``clk`` cycle and then raises
   ``reg_ack``. After a read, ``reg_rdata`` holds the value while ``reg_ack``
   is 1.
3. You drop ``reg_req``.
4. The slice drops ``reg_ack``.
5. You may raise ``reg_req`` again only after ``reg_ack`` is 0.

The request crosses into ``clk`` through a two-flop synchronizer, with
address and data held, and the acknowledge returns through another. With
``clk`` running at its period and the core out of reset, the access is
performed two or three ``clk`` cycles after the ``reg_clk`` edge that samples
``reg_req`` high, and ``reg_ack`` rises at the third ``reg_clk`` edge after
that sampling edge. ``reg_ack`` falls at the third ``reg_clk`` edge after the
edge that samples ``reg_req`` low. Dropping ``reg_req`` before ``reg_ack``
rises is not allowed. After a write, ``reg_rdata`` carries no defined value.

Register map
------------

Registers are 32 bits at byte addresses. An address that is not in the table,
including one that is not a multiple of 4, reads 0 and ignores writes. Every
access is acknowledged. Bits not listed read 0 and ignore writes. A write to
a read-only register is ignored. From release 1.2, such an unmapped access,
read or write, also sets ``ERROR_CAUSE`` bit 3 (see `Unmapped accesses`_).

======  ==================  ======  ===========  ==============================
Addr    Name                Access  Reset        Bits
======  ==================  ======  ===========  ==============================
0x0000  CONFIG              RO                   [7:0] ``DEPTH``, [15:8] 4
                                                 (lanes), [23:16] release
                                                 (from release 1.2)
0x0004  ENTRY_LIMIT         RW      ``DEPTH``    [7:0] limit on credits
                                    (reg reset)  outstanding. Only write bits
                                                 7:0 are kept, and a value
                                                 above ``DEPTH`` stores
                                                 ``DEPTH``.
0x0008  STATUS              RO                   [0] idle, [1] BIST active
0x000C  ERROR_CAUSE         RW1C    0            [0] dispatch without credit,
                                                 [1] two micro-ops for one
                                                 lane, [2] two loads to one
                                                 bank, [3] unmapped
                                                 register access (from
                                                 release 1.2)
0x0010  CNT_CYCLES          RW      0            Core cycles out of reset
0x0014  CNT_ISSUE_0         RW      0            Confirmed issues of lane 0
0x0018  CNT_ISSUE_1         RW      0            Confirmed issues of lane 1
0x001C  CNT_ISSUE_2         RW      0            Confirmed issues of lane 2
0x0020  CNT_ISSUE_3         RW      0            Confirmed issues of lane 3
0x0024  CNT_REPLAY          RW      0            Replays
0x0028  CNT_BANK_CONFLICT   RW      0            Bank reads lost and
                                                 same-bank pairs picked
0x002C  CNT_LOAD_HOLD       RW      0            Lane cycles held by loads
0x0030  CNT_PROTOCOL_ERROR  RW      0            Protocol errors
0x0040  BIST_CONTROL        WO                   Write bit 0 = 1 to start,
                                                 reads 0
0x0044  BIST_STATUS         RO      0            [0] busy, [1] done, [2] fail,
                                                 [3] refused
0x0048  BIST_SIGNATURE_LO   RO      0            Signature [31:0]
0x004C  BIST_SIGNATURE_HI   RO      0            Signature [63:32]
======  ==================  ======  ===========  ==============================

Every reset value except that of ``ENTRY_LIMIT`` is set by the core reset.
``ENTRY_LIMIT`` is set only by the register-port reset and kept through a
core reset. As an example of the write rule, a write of ``0x100`` stores 0
and a write of ``0xFF`` stores ``DEPTH``.

``STATUS`` bit 0 (idle) is 1 in a cycle in which no credit is outstanding,
none is granted, the queue is empty, nothing is in IS or RF, and no micro-op
or load is in the execute pipeline or the load pipe. A credit counts as
outstanding through the cycle in which it is released, and a result until
one cycle after the other copy's write. With nothing else in flight, idle is
1 again from ``n+7`` after a micro-op without ``dst_write`` that is on the
port in ``n`` and issues at once, from ``n+9`` after one with
``dst_write``, one cycle later for a same-bank pair, from ``n+2`` after a
load marker, and from ``r+8`` after a load return in ``r``. Bit 1 is 1
while BIST owns the macros.

Counters
--------

The counters are 32 bits and wrap. ``CNT_CYCLES`` adds 1 at the end of every
cycle out of reset. Every other counter, and ``ERROR_CAUSE``, takes the
events of a cycle at the end of the cycle after it. The table gives the
cycle in which each event happens.

==================  ============================================  ============
Counter             Adds for                                      Event cycle
==================  ============================================  ============
CNT_ISSUE_L         1 when lane L confirms a pick (loads not      RF
                    counted). A same-bank pair counts once, at
                    its second read.
CNT_REPLAY          1 for each lane whose instruction is          RF
                    replayed
CNT_BANK_CONFLICT   1 for each lane whose instruction loses a     RF
                    bank read or makes the first read of a
                    same-bank pair. Both in one cycle count
                    once.
CNT_LOAD_HOLD       1 for each lane held by a load return (at     ``r+1``
                    most 2)
CNT_PROTOCOL_ERROR  1 for each ``ERROR_CAUSE`` bit raised (at     IN, or
                    most 3)                                       ``r+1``
==================  ============================================  ============

A same-bank pair replayed at its first read counts one bank conflict and one
replay. A cycle in which a pair waits for a load hold counts neither. A read
of ``CNT_CYCLES`` performed in cycle ``k`` returns ``k - R`` after a core
reset, and ``V + k - j - 1`` after a write of ``V`` performed in cycle
``j``.

``ERROR_CAUSE`` bits are sticky. Writing 1 to a bit clears it, and writing 0
leaves it.

Release number
--------------

From release 1.2, ``CONFIG`` bits [23:16] give the release of the layout,
with the major number in [23:20] and the minor number in [19:16]. Each later
release that changes the function or an existing layout changes the number,
a metal-only ECO included, so that software can tell the releases apart.

Release 1.5 keeps release 1.4's function and its layout, outline A, and
adds outline B, a second layout of the same function for a narrower core
floorplan. Both outlines therefore read ``0x14``. Software that must tell
them apart does so by the block's place in the chip, not by ``CONFIG``.
Release 1.6 changes neither the function nor a layout, so it reads ``0x14``
as well. Release 1.7 changes the function, since a same-bank pair waits for
a load hold where it was replayed, and lays out both outlines again, so both
read ``0x17``.

=======  ==================  ===============================
Release  ``CONFIG`` [23:16]  ``CONFIG`` with ``DEPTH`` at 30
=======  ==================  ===============================
1.0      ``0x00``            ``0x0000041E``
1.1      ``0x00``            ``0x0000041E``
1.2      ``0x12``            ``0x0012041E``
1.3      ``0x13``            ``0x0013041E``
1.4      ``0x14``            ``0x0014041E``
1.5      ``0x14``            ``0x0014041E``, both outlines
1.6      ``0x14``            ``0x0014041E``, both outlines
1.7      ``0x17``            ``0x0017041E``, both outlines
=======  ==================  ===============================

Unmapped accesses
-----------------

From release 1.2, ``ERROR_CAUSE`` bit 3 records a register access, read or
write, to an address that is not in the register map. Every address outside
the table counts: one beyond the last register (``0x0050`` and up, and
``0x0034`` to ``0x003C``), one between registers that is not a multiple of 4
(``0x0001``, ``0x0006``), and any address with a bit above bit 6 set.
Reads of the write-only ``BIST_CONTROL`` and writes to read-only registers
are mapped accesses and do not set it.

* The access itself behaves as in earlier releases: a read returns 0, a
  write changes nothing, and it is acknowledged.
* The bit is set at the end of the ``clk`` cycle in which the access is
  performed, so a read of ``ERROR_CAUSE`` that follows the access sees it.
* It is write-one-to-clear like bits 0 to 2. A write of ``ERROR_CAUSE`` is
  itself a mapped access, so a clear and an unmapped access never fall in one
  cycle, and an unmapped access performed after the clear sets the bit again.
* It is cleared by the core reset and kept through a register-port reset
  alone.
* It is no protocol error: ``CNT_PROTOCOL_ERROR`` does not add for it, and
  it does not touch bits 0 to 2, which go on recording their own errors
  beside it.
* An unmapped request that waits through a core reset is performed in
  ``R`` at the earliest (see `Core reset`_) and then sets the bit, after the
  reset has cleared it. One that is held high through a register-port reset
  is performed again as a new request in ``W`` or later and sets the bit
  again if it was cleared meanwhile.

Accesses that meet an update
----------------------------

An access is performed in one ``clk`` cycle ``k``. You cannot choose ``k``
through the asynchronous port, so a testbench checks these rules with the
traffic either stopped or allowed for on both sides of the access.

* A read returns the value before the update at the end of ``k``.
* A write to a counter stores the written value at the end of ``k``, and the
  events that the counter would have taken at that edge are lost.
* A write of 1 to an ``ERROR_CAUSE`` bit in the cycle at whose end the same
  error is recorded leaves the bit set, so no error goes unseen. The counter
  still adds the error.
* A write to ``ENTRY_LIMIT`` governs the grant from ``k+1`` (see
  `Entry limit`_).
* A write to ``BIST_CONTROL`` is a start request in cycle ``k`` (see
  `Memory BIST`_).

Memory BIST
===========

The BIST runs March C- on all twelve macros. The algorithm, the data
backgrounds and the signature are defined in the specification, section
"Memory BIST". With fault-free macros the signature is
``64'h6F0B_529B_15D0_A6ED`` and fail is 0. A run leaves the register values
undefined, so you must treat every register as unwritten afterwards.

A write with bit 0 = 1 performed in cycle ``S`` is a start request. It is
accepted at the end of ``S`` when ``STATUS`` idle is 1 and busy is 0 in
``S``. Acceptance sets busy and clears done, fail, refused and the signature.
Otherwise it is refused. Refused is set, nothing else changes, and a
running test goes on. A write with bit 0 = 0 does nothing. To start, write
``ENTRY_LIMIT`` to 0, reset the core, then write ``BIST_CONTROL``.

==========  ============================  ==================================
Bit         Set                           Cleared
==========  ============================  ==================================
0 busy      Accepted start                End of ``S+768``, core reset
1 done      End of ``S+768``              Accepted start, core reset
2 fail      A read that differs from its  Accepted start, core reset
            expected word
3 refused   A start request not accepted  Accepted start, core reset
==========  ============================  ==================================

Busy and ``STATUS`` bit 1 are 1 in cycles ``S+1`` to ``S+768``. The macros
are back in functional use from ``S+769``. ``disp_credit`` is 0 in cycles
``S+1`` to ``S+769`` whatever ``ENTRY_LIMIT`` holds, and the first credit
can appear in ``S+770``. A load return during a run is driven on ``res_*``
as usual, and its register write is lost. The signature reads its partial value during a run
and its final value from ``S+769`` until the next accepted start or core
reset. A core reset during a run aborts it. The four status bits and the
signature become 0, and the macros return to functional use. A
register-port reset does not affect a run.

Resets
======

Each reset input is synchronized by two flops in its own clock domain, so it
takes effect two edges after it is sampled. ``reg_rst_n`` is also
synchronized into ``clk`` for ``ENTRY_LIMIT`` and the core side of the
register port. No port accepts a transfer while the logic behind it is in
reset. The figures below assume that you change ``rst_n`` just after a
``clk`` edge and ``reg_rst_n`` just after a ``reg_clk`` edge. An edge nearer
the sampling edge can add one cycle.

==========  ===========================  ====================================
Reset       Minimum length               Clears
==========  ===========================  ====================================
rst_n       8 ``clk`` cycles, with       Queue, pipeline, credits, ready
            ``clk`` running              table, load capture, counters,
                                         ``ERROR_CAUSE``, BIST
reg_rst_n   5 ``reg_clk`` cycles         Both sides of the register-port
            (50 ns), with ``reg_clk``    handshake, ``ENTRY_LIMIT``
            and ``clk`` running
Both        50 ns, with ``clk`` and      All of the above
            ``reg_clk`` running
==========  ===========================  ====================================

Eight ``clk`` cycles cover the two synchronizer flops, the cycle in which
every register takes its reset, and margin for an edge in the
synchronizer's sampling window. The register-port reset needs five
``reg_clk`` cycles for this reason. Its synchronizer can take three
``reg_clk`` cycles to assert, and the request register is cleared one cycle
later. The cleared request must then cross into ``clk``, which takes about
three ``clk`` cycles, while the copy of the reset in ``clk`` still holds the
core side. A shorter reset lets the core side see the old request again and
perform it a second time.

Core reset
----------

Let ``rst_n`` fall in cycle ``t`` and rise in cycle ``u``. The core is in
reset in cycles ``t+2`` to ``u+1``, and cycle ``R = u+2`` is the first cycle
out of reset.

* Through cycle ``t+2`` the slice still runs and may still drive results,
  completions and credits. From ``t+3`` to ``R``, ``disp_credit``,
  ``res_valid`` and ``cmp_valid`` are 0.
* Dispatches and load returns in cycles ``t`` to ``R-1`` are lost. None of
  them completes or writes a register that you can rely on. Rename must drop
  the credits it holds.
* After the reset the queue is empty, no credit is outstanding, every ready
  bit is 1, the counters, ``ERROR_CAUSE``, ``BIST_STATUS`` and the signature
  are 0, and a BIST run is aborted. ``ENTRY_LIMIT`` keeps its value. The
  register values are undefined.
* The register port is not reset. A request that is not yet performed waits
  with ``reg_ack`` low until the core is out of reset and is then performed
  exactly once, in ``R``, or at its usual cycle if that is later. Its
  ``reg_ack`` rises at the third ``reg_clk`` edge after the end of the
  ``clk`` cycle in which it is performed. A request performed before the
  reset is acknowledged as usual.

After a scan test the first cycles of the next core reset depend on the
last values shifted in. The core reset synchronizer's output stage heads a
scan chain (the scan definition of the hand-off names it), so it holds the
value that the last shift left in it. A shift
of zeros leaves it asserting the reset, and the capture edges then reset the
core. Any other value lets the core run on shifted state until the
synchronizer asserts, so results, completions and credits in cycles ``t`` to
``t+2`` are undefined after such a test. Hold ``rst_n`` low for its full
length after every scan test and use no output before ``R``.

An access in the first cycle out of reset behaves as follows.

* A dispatch in ``R`` finds rename holding no credit, so it is dropped and
  ``ERROR_CAUSE`` bit 0 is set. The first legal dispatch is in ``R+2``,
  with the credits shown in ``R+1``.
* A load return in ``R`` is taken.
* A register read performed in ``R`` returns the reset values. ``STATUS``
  idle reads 0 when ``ENTRY_LIMIT`` is not 0, because credits are granted in
  ``R``, and a BIST start performed in ``R`` is then refused.

Register-port reset
-------------------

Let ``reg_rst_n`` fall in ``reg_clk`` cycle ``v`` and rise in cycle ``w``.
The port is in reset in cycles ``v+2`` to ``w+1``, and cycle ``W = w+2`` is
its first cycle out of reset.

* ``reg_ack`` and ``reg_rdata`` are 0 from ``v+3`` to ``W``, and
  ``reg_req`` is ignored while the port is in reset.
* An access in progress when ``reg_rst_n`` falls is performed once before
  the reset takes effect or not at all, and its acknowledge may be lost.
* ``ENTRY_LIMIT`` holds ``DEPTH`` from the third ``clk`` cycle after
  ``reg_rst_n`` falls until the reset ends. The credit grant goes on with
  that limit, except during a BIST run.
* The core, the counters and BIST are not affected.
* A request that is high in ``W`` is performed as a new request, even if it
  was performed before the reset. A request raised in ``W`` or later is
  performed as usual, and its acknowledge follows the timing in
  `Handshake`_.

Both resets
-----------

When both resets are asserted together the slice ends as after power-up, with
``ENTRY_LIMIT`` at ``DEPTH``. A request that you hold high is performed once,
after both resets have ended. Each reset then behaves in its first cycle out
of reset as described above.

Outcomes where requests meet
============================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - Micro-ops beyond the credits held
     - Youngest dropped without a credit, ``ERROR_CAUSE`` bit 0
   * - Two micro-ops for one lane in a group, load markers included
     - Older kept, younger dropped with its credit released at IN,
       ``ERROR_CAUSE`` bit 1
   * - Both of the above in one group
     - Credit check first, then the lane check on what is left
   * - A younger slot uses the ``dst`` of an older slot of its group
     - The younger waits for the older slot's result or load return
   * - An older slot uses the ``dst`` of a younger slot of its group
     - Not allowed (see `Rules for rename`_). The older may read either
       value.
   * - Load marker and its dependents
     - Dependents wait for the load return
   * - Load return in the cycle in which its marker is on the dispatch port
     - Not allowed. The marker's clear wins and later dependents never wake.
   * - Two load returns to one bank in a cycle
     - Port 0 taken, port 1 dropped, ``ERROR_CAUSE`` bit 2
   * - Two load returns to different banks in a cycle
     - Both taken, order free
   * - Load return and a pick on its lane
     - The lane picks nothing in ``r+1``
   * - Load return in ``r`` and a same-bank pair picked on its lane in ``r``
     - The pair waits in ``r+1``, its broadcast cancelled, reads its sources
       in ``r+2`` and ``r+3`` and completes one cycle later than without the
       load. Each further cycle of load hold on its lane at its first read
       delays it by one more.
   * - Two reads of one bank in a cluster, a pair's second read included
     - The older instruction reads, the younger is replayed
   * - A replayed producer and dependents woken by it
     - The dependents are replayed or never woken, so no stale value is used
   * - Results and completions of different lanes in one cycle
     - All driven, order free
   * - Register write and a counter event in one cycle
     - The write wins and the event is lost
   * - Register read and an update in one cycle
     - The read returns the old value
   * - ``ERROR_CAUSE`` clear and the same error in one cycle
     - The bit stays set
   * - Unmapped register access (from release 1.2)
     - Reads 0 or ignores the write, is acknowledged, and sets
       ``ERROR_CAUSE`` bit 3. ``CNT_PROTOCOL_ERROR`` does not add.
   * - Clear of ``ERROR_CAUSE`` bit 3, then an unmapped access
     - The clear empties the bit, and the access sets it again at the end of
       its own cycle
   * - Unmapped access and an error of bits 0 to 2 in one cycle
     - Both bits are set, and only the error of bits 0 to 2 adds to
       ``CNT_PROTOCOL_ERROR``
   * - Unmapped access held through a core reset
     - Performed once in ``R`` or later, after the reset has cleared bit 3,
       and sets it
   * - Unmapped access held through a register-port reset
     - Performed once more in ``W`` or later as a new request, setting bit 3
       again; bit 3 itself is not reset
   * - ``ENTRY_LIMIT`` change with credits outstanding
     - Credits sent stay valid, new grants follow the new limit
   * - ``ENTRY_LIMIT`` write or register-port reset during BIST
     - The value is stored, no credit is granted until the run has ended
   * - BIST start while busy or not idle
     - Refused, ``BIST_STATUS`` bit 3, a running test goes on
   * - Dispatch during BIST
     - Never legal, because no credit is sent. It is dropped as a dispatch
       without credit.
   * - Register access during a core reset
     - Performed exactly once after the reset ends
   * - Register access during a register-port reset
     - Ignored, performed after the reset if still requested
   * - Dispatch or load return during a core reset
     - Lost
   * - Core reset during BIST
     - The run is aborted, status and signature cleared

Replays and bank conflicts change only the timing and the counters, never a
result. Two results never meet on one lane.
