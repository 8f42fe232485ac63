# Clock tree settings

# corners loaded for repair
set CTS_CORNERS {slow fast}

# Tree cells. LVT buffers would save about 0.3 mW of the workload power,
# but their routed trees came out with 36 to 59 ps of skew against 30 ps
# at most in SLVT, so the tree stays SLVT.
set CTS_BUFFERS {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set CTS_ROOT_BUFFER BUFx12_ASAP7_75t_SL

# Sink clusters at most 15 um across. Left to itself the tree builder
# joined registers up to 80 um apart under one leaf, whose wire came out up
# to 30 ps slower once routed than on the placement estimate; at 20 um a
# branch of the queue's tree still came out 33 ps apart in shift.
set CTS_CLUSTER_ARGS {-sink_clustering_max_diameter 15}

# Skew is bounded so that the tree builder spends none of it on data paths,
# which would move the register-port flops away from the mean arrival.
set CTS_MAX_SKEW 25

# root cells: gates side by side, this many rows below the multiplexer
set ROOT_GATE_PITCH 2.16
set ROOT_GATE_ROWS_BELOW 4

# The macros are clocked ahead of the registers' mean, which keeps hold at
# the macro inputs without hold cells and helps the read path. The lead is
# made on the macro branch alone, of SLVT buffers, and no register is
# delayed for it. The branch's long wires take the same time at both
# corners while the register tree's cells slow about 1.6 times from FF to
# SS, so the lead at FF is half to two thirds of the lead at SS, and the
# window is set per corner (see the plan's section "Release 1.3 power and
# area").
set MACRO_CLOCK_LEAD_WINDOW {slow {35 65} fast {15 65}}
set MACRO_ROOT_BUFFER BUFx16f_ASAP7_75t_SL
set MACRO_SIDE_BUFFER BUFx16f_ASAP7_75t_SL
set MACRO_PIN_BUFFER BUFx16f_ASAP7_75t_SL
set MACRO_DELAY_BUFFER HB1xp67_ASAP7_75t_R
set REGISTER_DELAY_BUFFER BUFx2_ASAP7_75t_SL
set MACRO_REGISTER_STEPS 0

# first guesses of a delay step at each corner (ps), taken from the Liberty
# tables; each step's measured change replaces them
set MACRO_DELAY_STEP {slow 22 fast 12}
set REGISTER_DELAY_STEP {slow 27 fast 16}

# The routed lead has come out above the lead estimated here on placement
# wires, by 16.8 ps at SS and 15.4 ps at FF on the first layout with the
# SLVT branch, so the tree aims this much lower.
set MACRO_CLOCK_ROUTE_RISE {slow 17 fast 15}

# The register-port registers are balanced against the core registers' mean
# in func and group 0's mean in the test modes, at both corners, to within
# this.
set PORT_CLOCK_TARGET 20
set PORT_DELAY_BUFFER BUFx2_ASAP7_75t_L
set PORT_DELAY_STEP {slow 18 fast 10}

# repair
set SETUP_MARGIN 0
set HOLD_MARGIN 15
set HOLD_MARGIN_OTHERS -0.1

# a trial's settings, read last
if {[info exists ::env(TRIAL_SETTINGS)] && $::env(TRIAL_SETTINGS) ne ""} {
  source $::env(TRIAL_SETTINGS)
}
