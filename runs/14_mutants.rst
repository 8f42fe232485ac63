Surviving mutants after release 1.0
===================================

The whole sign-off runs of run 9 left five mutants alive: four of the 30
over all modules (2, 3, 16, 19) and one of the 20 in control logic (104).
The bars were met (26 of 30, 19 of 20). This record gives the tests that now
catch two of them and the reasons why the other three cannot be caught.
The RTL is unchanged.

New tests
---------

* Mutant 19 (``rtl/koshi_sync.sv:15``, the acknowledge synchronizer's output
  flop ``u_control.u_regport.u_ack_sync.q`` loses its reset). The resets
  run now pulses the register-port reset 1 ns before a ``reg_clk`` edge
  while a read of CONFIG is held through it, in four trials, and checks on
  every ``reg_clk`` edge outside a port reset that ``reg_ack`` never rises
  while the port takes a low request. The mutant fails all four trials.
* Mutant 104 (``rtl/koshi_bist.sv:96``, ``WRITES[element]`` stuck at 1, so
  the BIST writes in its read-only final March element). The register-file
  model takes a coupling fault (``+ram_coupling=inst,aggressor,victim,bit``:
  each write of the aggressor row inverts that bit of the victim row), and
  the BIST reference model steps through the March C- elements on a
  modelled memory with stuck-at and coupling faults. The ``bist_fault``
  run of the bench carries a coupling fault as well as its stuck-at faults,
  so a write in the final element changes the signature.

Mutants that no test can catch
------------------------------

Each argument was worked through the RTL; none was proved by a tool.

* Mutant 2 (``rtl/koshi_register_read.sv:124``, ``rf_ren[1]`` stuck at 1).
  The bank then reads on cycles whose data no one uses. The macro model
  changes its read data only on an enabled read, and the read address does
  not depend on the enable. The lanes take bank data only through the
  bypass (``koshi_ex_bypass.sv``, ``lane_match & bank_pick``), and an
  operand takes it only when ``op_src1_use``, ``op_src2_use`` or
  ``op_pair_first`` holds, each of which needs a read that the design
  enables anyway, at the same address, in the cycle before. The second half
  of a pair takes its operand from the held register, and a replayed lane
  confirms and advances nothing. While BIST runs, ``koshi_macro.sv`` masks
  the functional read enable, and BIST updates its status and signature
  only on its own reads.
* Mutant 3 (``rtl/koshi_dispatch.sv:200``, the lane select of one slot
  stuck at 1 in bit 24 of ``pl_wdata``). The write enable still uses the
  real select, so the mutant only ORs one slot's bit 24 into a word that is
  written anyway. Bit 24 lies outside every payload field (FUNC 5:0, ROB
  15:8, IMM 63:32 in the shared package), and the execute unit reads only
  those fields from the payload macro. BIST reads a row only after its first
  March element has rewritten it, and the functional write port is masked
  while BIST runs.
* Mutant 16 (``rtl/koshi_iq_prefix.sv:20``, ``stage[5][31]`` of lane 2's
  free-slot prefix stuck at 1). It can only stop slot 57 from being chosen,
  which in the design happens only when slots 0 to 56 hold no free slot. A
  slot is taken only with a credit, and the credits outstanding are at most
  the entry limit, which is at most the queue depth of 30. So at least 27
  of slots 0 to 56 are free, at least 26 outside the slot being freed, and
  the case never arises. The same holds for ``stage[k][31]`` at any level,
  which feeds only ``below[32..63]``.

Runs
----

The tests were developed in a worktree of commit 5e1c931 and judged there
by ``signoff run signoff/koshi_iex.toml --only lock,design,bench,coverage``
(bench 17 of 17, lines and branches 100%) and ``--only mutants``, which
read 27 of 30 over all modules (90%, mutant 19 caught by ``test=resets``)
and 20 of 20 in control logic (mutant 104 caught by the extra bench run
``test=bist_fault`` with ``+ram_coupling=6,12,40,17:2,50,3,60``). The
commits were then taken onto the main line unchanged.

The coupling run is an extra bench run of the sign-off configuration,
because the design description already holds its largest number of bench
runs (12). A release counts only the design description's runs, so at a
release mutant 104 still survives (control 19 of 20). Putting the coupling
fault on the design description's own ``bist_fault`` run was tried on the
main line (``--only lock,design,bench,coverage,mutants``, into
``build/signoff/mut2``): bench, coverage and mutants passed and control
read 20 of 20, but mutant 8 (``rtl/koshi_bist.sv:149``, bit 30 of
``all_ones & ram_rdata[i]`` stuck at 1), which that run's stuck-at fault on
bit 30 catches alone, then survived, and all modules read 26 of 30. That
form was not kept. Finding a coupling fault that masks none of the stuck-at
faults of that run is open.
