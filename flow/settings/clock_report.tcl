# Clock report settings

set CLOCK_REPORT_THREADS 4

# port groups: clock of their registers and the ports, as the constraints budget them
set PORT_GROUPS {}
dict set PORT_GROUPS dispatch {clk {disp_valid* disp_uop* disp_credit*}}
dict set PORT_GROUPS "load return" {clk {ld_valid* ld_tag* ld_data*}}
dict set PORT_GROUPS "results and completion" {clk {res_valid* res_tag* res_data* cmp_valid* cmp_rob* cmp_status*}}
dict set PORT_GROUPS "register port" {reg_clk {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}}

# Targets on the routed layout at each corner, from the plan: each scan
# group's skew in shift, the register-port flops from the mean of group 0's
# other flops in shift and from the core registers' mean in func (every
# flop), the macro clock lead at every macro pin (MACRO_CLOCK_LEAD_WINDOW of
# the clock tree settings), the hold into the macro inputs, and the mean
# insertion of clk at the registers. A miss fails the report.
set CLOCK_TARGET_GROUP_SKEW 30
set CLOCK_TARGET_PORT_SHIFT 20
set CLOCK_TARGET_PORT_FUNC 20

# The block's hold margin beyond the uncertainty, which the lead must leave
# at every macro input without a hold cell there.
set CLOCK_TARGET_MACRO_HOLD 6

# Release 1.3 bounds the mean insertion at SS. The fast corner comes out
# near 160 ps, so the one bound serves both.
set CLOCK_TARGET_INSERTION 350
