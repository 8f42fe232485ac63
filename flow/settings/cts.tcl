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
# at the pins, which spares hold buffers at their inputs.
set MACRO_CLOCK_LEAD 50
set MACRO_CLOCK_TOLERANCE 15
set MACRO_ROOT_BUFFER BUFx12_ASAP7_75t_L
set MACRO_SIDE_BUFFER BUFx16f_ASAP7_75t_L
set MACRO_PIN_BUFFER BUFx12_ASAP7_75t_L
set MACRO_DELAY_BUFFER BUFx2_ASAP7_75t_L

# The register-port tree is delayed to the core tree's mean within this.
set PORT_CLOCK_TOLERANCE 10

# repair
set SETUP_MARGIN 0
set HOLD_MARGIN 15
