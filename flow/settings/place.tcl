# Placement settings

# placement
# At 1,000 ps the timed placement at 0.6 packed the queue across the east
# inner macro column, and the global routes overflowed at its west edge
# (12,755 tracks against 5,584 at 1,111 ps). At 0.55 the routing estimate's
# top 1% fell from 1.43 to 1.25 of capacity.
set PLACE_DENSITY 0.55
set STITCH_PLACE_DENSITY 0.6

# scan chains: chains 4g to 4g+3 form group g
set SCAN_CHAINS 16
set SCAN_GROUPS 4
set SCAN_STRIPE 3.0

# The group clock gates are told apart by the first index in their names.
# The register port's gate, found by name, joins group 0.
set SCAN_PORT_GATE {reg}
set SCAN_PORT_GROUP 0

# flops of synchronizers never end a chain
set SYNC_FLOP {sync}

# The core reset synchronizer's output stage heads a chain, at the place
# where a shift of zeros leaves it holding the core in reset: the value of
# its port rst_n that resets.
set CHAIN_HEAD_FLOP {u_core_rst_sync\.q}
set CHAIN_HEAD_PORT rst_n
set CHAIN_HEAD_VALUE 0

# flops with a synchronous reset, as synthesis names them, end the chains
set RESET_FLOP {\$_SDFF}

# loops reported after placement: name, start and end cells
set LOOP_REPORTS {
  wakeup_select {u_issue.u_queue.*} {u_issue.u_queue.*}
  alu_bypass {u_execute.*result_data*} {u_execute.*result_data*}
}
set PATH_COUNT 5

# a trial's settings, read last
if {[info exists ::env(TRIAL_SETTINGS)] && $::env(TRIAL_SETTINGS) ne ""} {
  source $::env(TRIAL_SETTINGS)
}
