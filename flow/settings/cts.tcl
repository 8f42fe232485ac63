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
# the macro inputs without hold cells and helps the read path. The macro
# branch is of SLVT buffers. The branch's long wires take the same time at
# both corners while the register tree's cells slow about 1.6 times from FF
# to SS, so the lead at FF is half to two thirds of the lead at SS, and the
# window is set per corner (see the plan's section "Clock tree").
set MACRO_CLOCK_LEAD_WINDOW {slow {35 65} fast {15 65}}
set MACRO_ROOT_BUFFER BUFx16f_ASAP7_75t_SL
set MACRO_SIDE_BUFFER BUFx16f_ASAP7_75t_SL
set MACRO_PIN_BUFFER BUFx16f_ASAP7_75t_SL
# Each macro's own clock gate drives its two clock pins from beside them in
# place of a pin buffer, sized to the largest gate. With it the branch came
# out about 35 ps slower at SS and 32 ps at FF than with the pin buffers
# (first layout with the macro gates), mostly the gate's delay at the slew
# of a side buffer that drives six of them; the lead was 9 to 25 ps at SS
# and -3 to 14 ps at FF.
set MACRO_GATE_CELL ICGx8DC_ASAP7_75t_SL
# The macros are driven from four side buffers, one for each quarter of the
# die, so that each drives three gates over shorter wires. Each side is then
# trimmed by delays ahead of its buffer: with one delay on the core root, the
# macros' leads spread over 53.7 to 74.1 ps at SS, the south-east quarter's
# the largest.
set MACRO_SIDE_HALVES 1
set MACRO_DELAY_BUFFER HB1xp67_ASAP7_75t_R
# Delays on the branch's root, most of them: none, since the sides are
# trimmed one by one.
set MACRO_ROOT_STEPS 0
# The trim cell and its first guess at each corner (ps). An RVT HB1xp67
# there took 50 ps off the lead at SS, more than the window's margin.
set MACRO_TRIM_BUFFER BUFx3_ASAP7_75t_SL
set MACRO_TRIM_STEP {slow 19 fast 12}
# The lead aimed at once routed. The register tree's cells slow about 1.7
# times from FF to SS, and the lead with them, so the aims sit at that ratio
# inside the window of each corner rather than at its middles.
set MACRO_CLOCK_LEAD_AIM {slow 47 fast 25}
# One delay between the core root and the register tree gives the macros
# their lead, put in before the steps. At 1,000 ps the lead before any step
# was 17.9 ps at SS on placement wires, and the steps, which weigh a delay
# by its placement estimate, took none: the routed lead came out at 21 to
# 33 ps, under the window. An SLVT BUFx2 there added about 45 ps at SS once
# routed on release 1.3's layout, which at 1,000 ps would take the register
# insertion to about 348 ps against 350; an SLVT BUFx4 drives the tree's
# root wire with less delay. MACRO_REGISTER_STEPS bounds further delays
# over all rounds.
set REGISTER_DELAY_BUFFER BUFx4_ASAP7_75t_SL
set REGISTER_ROOT_DELAYS 1
set MACRO_REGISTER_STEPS 0

# first guesses of a delay step at each corner (ps), from the Liberty
# tables and the steps seen so far; each step's measured change replaces
# them
set MACRO_DELAY_STEP {slow 22 fast 12}
set REGISTER_DELAY_STEP {slow 27 fast 16}

# The routed lead has come out above the lead estimated here on placement
# wires: by 26.1 ps at SS and 23.9 ps at FF on release 1.3's layout, with an
# SLVT BUFx2 as the register delay, and by 19.6 and 18.9 ps on average on
# the first layout at 1,000 ps with the SLVT BUFx4, 22.6 ps at SS on its
# north-east side, whose pins then led by up to 67.7 ps. The tree aims this
# much lower, so that a trim on that side is taken.
set MACRO_CLOCK_ROUTE_RISE {slow 22 fast 19}
# Each side's routed rise is the outline's own: flow/outlines
# A trim may not bring a side's expected routed lead nearer than this to the
# window's bottom at either corner (ps). A side's rise has moved by up to
# 8 ps from one layout to the next, so 4 ps either way of the rise set, and
# the floor leaves 3 ps beyond that. A trim that goes past the floor, as
# measured, is taken back: on the north-west side a second trim, guessed at
# the first one's change, took 13 ps and left the side 1.8 ps under the
# window at SS once routed, its rise 23 ps against the 29 ps set.
set MACRO_TRIM_FLOOR 7

# The register-port registers are balanced against the core registers' mean
# in func and group 0's mean in the test modes, at both corners, to within
# this.
set PORT_CLOCK_TARGET 20
# The register-port side is delayed by the cell that delays the core's
# registers, so that both slow alike from FF to SS: with an LVT BUFx2 the
# port registers came out 22.6 ps after the core mean at FF once routed.
set PORT_DELAY_BUFFER BUFx2_ASAP7_75t_SL
set PORT_DELAY_STEP {slow 27 fast 16}

# repair
set SETUP_MARGIN 0
set HOLD_MARGIN 15
set HOLD_MARGIN_OTHERS -0.1

# a trial's settings, read last
if {[info exists ::env(TRIAL_SETTINGS)] && $::env(TRIAL_SETTINGS) ne ""} {
  source $::env(TRIAL_SETTINGS)
}
