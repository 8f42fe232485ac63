# Koshi-IEX scan capture mode

# test clock on every register
create_clock -name test_clk -period 2500 [get_ports test_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Test mode puts test_clk on both clock roots and opens every group gate.
set_case_analysis 1 [get_ports test_mode]
# The tester holds clk and reg_clk low, as the integration notes require, so
# that only test_clk reaches the clock roots.
set_case_analysis 0 [get_ports {clk reg_clk}]

# clock roots
# The consensus term of each root multiplexer holds the root still while
# test_mode changes with the clocks stopped. Its arcs are disabled, so that
# each clock is timed through one pin of the cell: through two pins the timer
# takes the fast arc for every launch and the slow one for every capture,
# about 19 ps of skew at FF that no path has. In func the select term's arc
# is the slower of the two, so the root is timed no earlier than it switches.
set_disable_timing -from C1 -to Y [get_cells {u_clock.u_clk_mux.u_cell u_clock.u_reg_clk_mux.u_cell}]
set_disable_timing -from C2 -to Y [get_cells {u_clock.u_clk_mux.u_cell u_clock.u_reg_clk_mux.u_cell}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macro Liberty is typical only, so its delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# functional ports, driven and strobed by the tester
source /opt/signoff/sdc.tcl
set test [at_mean_arrival test_clk]
set data_in [get_ports {disp_valid* disp_uop* ld_* reg_req reg_write reg_addr* reg_wdata*}]
set data_out [get_ports {disp_credit* res_* cmp_* reg_ack reg_rdata*}]
set_input_delay {*}$test -max 500 $data_in
set_input_delay {*}$test -min 0 $data_in
set_output_delay {*}$test -max 500 $data_out
set_output_delay {*}$test -min 0 $data_out

# scan ports
set_input_delay {*}$test -max 500 [get_ports scan_in*]
set_input_delay {*}$test -min 0 [get_ports scan_in*]
set_output_delay {*}$test -max 500 [get_ports scan_out*]
set_output_delay {*}$test -min 0 [get_ports scan_out*]

# scan enable
# scan_en is low for the capture edge, but it stays free here, so that its
# fall before the capture edge and its rise before the first shift edge are
# timed at every corner: to the scan enables of the flops, the group, macro
# and BIST gates and the shift phase counter. At the block's pins, counted
# from the test_clk edge and with the block margins, scan_en needs a setup
# of 1,311 ps and a hold of 249 ps in outline A, and 1,023 and 246 ps in
# outline B, both at SS (runs 30 and 31).
set_input_delay {*}$test -max 500 [get_ports scan_en]
set_input_delay {*}$test -min 0 [get_ports scan_en]

# resets
# rst_n and reg_rst_n are asynchronous and go only into two-flop reset
# synchronizers. The zero input delay only names a clock, so that the first
# stages count as constrained. Bound the wires to one core period instead,
# and drop hold.
set_input_delay 0 -clock test_clk [get_ports {rst_n reg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
