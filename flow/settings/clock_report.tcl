# Clock report settings

set CLOCK_REPORT_THREADS 4

# port groups: clock of their registers and the ports, as the constraints budget them
set PORT_GROUPS {}
dict set PORT_GROUPS dispatch {clk {disp_valid* disp_uop* disp_credit*}}
dict set PORT_GROUPS "load return" {clk {ld_valid* ld_tag* ld_data*}}
dict set PORT_GROUPS "results and completion" {clk {res_valid* res_tag* res_data* cmp_valid* cmp_rob* cmp_status*}}
dict set PORT_GROUPS "register port" {reg_clk {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}}
