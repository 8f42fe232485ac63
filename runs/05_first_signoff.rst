First whole sign-off run
========================

The whole sign-off command ran once, at commit d4ff3d2, on the routed
database of the routing closure (layout B, finished with the ECO stage of
that time). That database had been made from a netlist synthesized before
the fix that holds STATUS idle low while credits are granted (commit
79e81c5), so it is one RTL change behind the sources.

Summary
-------

::

    PASS  lock, placement, size, structure, grid, design, lvs, macros,
          crossings, bench, coverage, parasitics, electrical, corners,
          power, routing, drc, mutants
    FAIL  slack        45 of 51 items passed
          fail hold/shift/SS: -0.077551 ns, reg_wdata[23] to
               u_control.u_regport.access_wdata[23]/D; 50 endpoints miss
          fail hold/capture/SS: -0.059414 ns, reg_wdata[23] to
               u_control.u_regport.access_wdata[23]/D; 50 endpoints miss
    FAIL  equiv        142 of 5554 registers' next states differ
                       (u_control.u_bist.*)
    FAIL  rtl          142 of 5552 registers' next states differ
                       (u_control.u_bist.*)
    FAIL  gatesim      20 of 24 items passed
          synth and final test=bist_fault: BIST_STATUS 1, model 5
          final test=resets: STATUS reads idle in the first cycle out
                of reset; final test=bist: credit granted during BIST
    FAIL  ir           drop/VDD 6.117% (at most 2.4), 42.8 mV at
                       g_copy[0].g_bank[2].u_bank.u_ram
                       drop/VSS 4.805%, 33.6 mV at g_copy[1].g_bank[1]

Setup passed in every mode at every corner, with the scan ports as false
paths in func mode. Coverage read 100% of lines and branches, mutants 26 of
30 and 19 of 20, DRC and LVS clean. Power at the workload was 102 mW.

Diagnosis
---------

The equiv, rtl and final gate-level failures all come from the stale
database: its idle flag still allows a BIST start in the first cycle after a
core reset, so every BIST register's next state differs from the current
RTL, and the bench's reset and BIST runs see the old behaviour. They clear
with a layout of the current netlist.

Hold in shift and capture failed on the register-port inputs, which the
flow's own constraints time on reg_clk alone. The ECO stage now repairs the
routed database in one session per mode (flow, shift, capture).

The bist_fault gate-level run failed on the synthesized netlist too. The
macro model planted no fault there, because the flattened netlist names
each macro ``u_g_payload[0].u_payload.u_ram`` as one escaped name, which the
model did not recognize. The model now matches that form.

The IR miss is open. The average drop is 8.7 mV (1.2%), but every macro's
1.8 mW enters the grid at one node of its M4 rails, and the worst nodes are
those of the outer register-file columns under the M7 bands (42.8 mV). The
floorplan's own IR estimate, which spreads the macro power over the macro's
area, read 3.00% at 1.25 times power and so missed this by about a factor of
two.
