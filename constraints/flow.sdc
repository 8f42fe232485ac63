# Koshi-IEX layout constraints

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name test_clk -period 2500 [get_ports test_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The test-mode multiplexers put test_clk in place of clk and reg_clk, so a
# register never sees test_clk together with either of them.
set_clock_groups -logically_exclusive -group {clk reg_clk} -group {test_clk}

# clock roots
# The consensus term of each root multiplexer holds the root still while
# test_mode changes with the clocks stopped. Its arcs are disabled, so that
# each clock is timed through one pin of the cell: through two pins the timer
# takes the fast arc for every launch and the slow one for every capture,
# about 19 ps of skew at FF that no path has. In func the select term's arc
# is the slower of the two, so the root is timed no earlier than it switches.
set_disable_timing -from C1 -to Y [get_cells {u_clock.u_clk_mux.u_cell u_clock.u_reg_clk_mux.u_cell}]
set_disable_timing -from C2 -to Y [get_cells {u_clock.u_clk_mux.u_cell u_clock.u_reg_clk_mux.u_cell}]

# test_mode and scan_en stay free here. An ICG held enabled by a constant
# passes no edge in the timer, which would leave most registers unclocked, and
# shift paths need the hold repair of this flow.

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

# budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port [at_mean_arrival reg_clk]
set test [at_mean_arrival test_clk]

# dispatch, north edge
set dispatch_in [get_ports {disp_valid* disp_uop*}]
set_input_delay {*}$core -max 445 $dispatch_in
set_input_delay {*}$core -min 0 $dispatch_in
set_output_delay {*}$core -max 445 [get_ports disp_credit*]
set_output_delay {*}$core -min 0 [get_ports disp_credit*]

# load return, south edge
set load_in [get_ports {ld_valid* ld_tag* ld_data*}]
set_input_delay {*}$core -max 555 $load_in
set_input_delay {*}$core -min 0 $load_in

# results and completion, south edge
set result_out [get_ports {res_valid* res_tag* res_data* cmp_valid* cmp_rob* cmp_status*}]
set_output_delay {*}$core -max 500 $result_out
set_output_delay {*}$core -min 0 $result_out

# register port, west edge
set register_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$port -max 5000 $register_in
set_input_delay {*}$port -min 0 $register_in
set_output_delay {*}$port -max 5000 $register_out
set_output_delay {*}$port -min 0 $register_out

# scan ports, west edge
set_input_delay {*}$test -max 500 [get_ports scan_in*]
set_input_delay {*}$test -min 0 [get_ports scan_in*]
set_output_delay {*}$test -max 500 [get_ports scan_out*]
set_output_delay {*}$test -min 0 [get_ports scan_out*]

# scan enable, timed as a test_clk input so that its tree is built and repaired
set_input_delay {*}$test -max 500 [get_ports scan_en]
set_input_delay {*}$test -min 0 [get_ports scan_en]

# test_mode is set before any clock starts and held for the whole test, and it
# only selects clock roots and enables.
set_false_path -from [get_ports test_mode]

# register port crossings
# The request and the acknowledge each cross through a two-flop synchronizer,
# and address, write data and read data are held from the request until the
# acknowledge has returned. Only the skew between them matters, so bound each
# direction by one core period without clock latency, and drop hold.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# resets
# rst_n and reg_rst_n are asynchronous and go only into two-flop reset
# synchronizers. The zero input delay only names a clock, so that the first
# stages count as constrained. Bound the wires to one core period instead,
# and drop hold.
set_input_delay 0 -clock clk [get_ports {rst_n reg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
