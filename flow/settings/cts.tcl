# Clock tree settings

# corners loaded for repair
set CTS_CORNERS {slow fast}

# tree cells
set CTS_BUFFERS {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set CTS_ROOT_BUFFER BUFx12_ASAP7_75t_L

# Skew is bounded so that the tree builder spends none of it on data paths,
# which would move the register-port flops away from the mean arrival.
set CTS_MAX_SKEW 25

# root cells: gates side by side, this many rows below the multiplexer
set ROOT_GATE_PITCH 2.16
set ROOT_GATE_ROWS_BELOW 4

# The macros are clocked ahead of the registers' mean by about their hold time
# at the pins, which spares hold buffers at their inputs. The lead is kept
# within the tolerance at both corners. The macro branch is built of RVT
# cells and the registers are delayed by SLVT cells: RVT slows about 1.9
# times from FF to SS and SLVT about 1.7 times, so a step of each narrows the
# gap between the corners' leads.
set MACRO_CLOCK_LEAD 50
set MACRO_CLOCK_TOLERANCE 15
set MACRO_ROOT_BUFFER BUFx12_ASAP7_75t_R
set MACRO_SIDE_BUFFER BUFx16f_ASAP7_75t_R
set MACRO_PIN_BUFFER BUFx12_ASAP7_75t_R
set MACRO_DELAY_BUFFER BUFx2_ASAP7_75t_R
set REGISTER_DELAY_BUFFER BUFx2_ASAP7_75t_SL

# first guesses of a delay step at each corner (ps), taken from the Liberty
# tables; each step's measured change replaces them
set MACRO_DELAY_STEP {slow 41 fast 21}
set REGISTER_DELAY_STEP {slow 27 fast 16}

# The routed lead has come out above the lead estimated here on placement
# wires, by 24.7 ps at SS and 20.1 ps at FF on the first layout with this
# branch (the registers' wires come out slower than the estimate), so the
# tree aims this much lower.
set MACRO_CLOCK_ROUTE_RISE {slow 25 fast 20}

# The register-port registers are balanced against the core registers' mean
# in func and group 0's mean in the test modes, at both corners, to within
# this.
set PORT_CLOCK_TARGET 20
set PORT_DELAY_BUFFER BUFx2_ASAP7_75t_L
set PORT_DELAY_STEP {slow 18 fast 10}

# repair
set SETUP_MARGIN 0
set HOLD_MARGIN 15
