// Koshi-IEX top

module koshi_iex
  import koshi_pkg::*;
#(
  parameter int DEPTH = DEPTH_DEFAULT
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [3:0]   disp_valid,
  input  logic [383:0] disp_uop,
  output logic [2:0]   disp_credit,

  input  logic [1:0]   ld_valid,
  input  logic [15:0]  ld_tag,
  input  logic [127:0] ld_data,

  output logic [3:0]   res_valid,
  output logic [31:0]  res_tag,
  output logic [255:0] res_data,
  output logic [3:0]   cmp_valid,
  output logic [31:0]  cmp_rob,
  output logic [7:0]   cmp_status,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // clocks and resets
  logic [3:0] gclk;
  logic       mclk;
  logic       reg_gclk;
  logic       core_rst;
  logic       reg_rst;
  logic       reg_rst_core;

  koshi_clock_control u_clock (
    .clk          (clk),
    .test_clk     (test_clk),
    .reg_clk      (reg_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .reg_rst_n    (reg_rst_n),
    .gclk         (gclk),
    .mclk         (mclk),
    .reg_gclk     (reg_gclk),
    .core_rst     (core_rst),
    .reg_rst      (reg_rst),
    .reg_rst_core (reg_rst_core)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

  // issue side
  logic [7:0]             entry_limit;
  logic                   bist_active;
  logic [3:0]             pl_wen;
  logic [3:0][5:0]        pl_waddr;
  logic [3:0][63:0]       pl_wdata;
  logic [3:0]             pl_ren;
  logic [3:0][5:0]        pl_raddr;
  logic [1:0][3:0]        rf_ren;
  logic [1:0][3:0][5:0]   rf_raddr;
  logic [3:0]             op_valid;
  logic [3:0]             op_load;
  logic [3:0][7:0]        op_dst;
  logic [3:0]             op_dst_write;
  logic [3:0][7:0]        op_src1;
  logic [3:0][7:0]        op_src2;
  logic [3:0]             op_src1_use;
  logic [3:0]             op_src2_use;
  logic [3:0]             op_imm_use;
  logic [3:0]             op_pair;
  logic [3:0]             op_pair_first;
  logic [3:0]             ev_issue;
  logic [3:0]             ev_replay;
  logic [3:0]             ev_bank_conflict;
  logic [3:0]             ev_load_hold;
  logic [ERR_KINDS-1:0]   ev_error;
  logic                   issue_idle;

  koshi_issue #(
    .DEPTH (DEPTH)
  ) u_issue (
    .clk_queue        (gclk[1]),
    .clk_ctrl         (gclk[2]),
    .core_rst         (core_rst),
    .disp_valid       (disp_valid),
    .disp_uop         (disp_uop),
    .disp_credit      (disp_credit),
    .ld_valid         (ld_valid),
    .ld_tag           (ld_tag),
    .entry_limit      (entry_limit),
    .bist_active      (bist_active),
    .pl_wen           (pl_wen),
    .pl_waddr         (pl_waddr),
    .pl_wdata         (pl_wdata),
    .pl_ren           (pl_ren),
    .pl_raddr         (pl_raddr),
    .rf_ren           (rf_ren),
    .rf_raddr         (rf_raddr),
    .op_valid         (op_valid),
    .op_load          (op_load),
    .op_dst           (op_dst),
    .op_dst_write     (op_dst_write),
    .op_src1          (op_src1),
    .op_src2          (op_src2),
    .op_src1_use      (op_src1_use),
    .op_src2_use      (op_src2_use),
    .op_imm_use       (op_imm_use),
    .op_pair          (op_pair),
    .op_pair_first    (op_pair_first),
    .ev_issue         (ev_issue),
    .ev_replay        (ev_replay),
    .ev_bank_conflict (ev_bank_conflict),
    .ev_load_hold     (ev_load_hold),
    .ev_error         (ev_error),
    .idle             (issue_idle)
  );

  // execute side
  logic [3:0][63:0]       pl_rdata;
  logic [1:0][3:0][63:0]  rf_rdata;
  logic [1:0][3:0]        rf_wen;
  logic [1:0][3:0][5:0]   rf_waddr;
  logic [1:0][3:0][63:0]  rf_wdata;
  logic                   execute_busy;

  // Load data registers share group 3 and the control block group 0, so that
  // the four shift groups hold about equal shares of the scan flops.
  koshi_execute u_execute (
    .clk_cluster   ({gclk[3], gclk[0]}),
    .clk_ctrl      (gclk[3]),
    .core_rst      (core_rst),
    .ld_valid      (ld_valid),
    .ld_tag        (ld_tag),
    .ld_data       (ld_data),
    .op_valid      (op_valid),
    .op_load       (op_load),
    .op_dst        (op_dst),
    .op_dst_write  (op_dst_write),
    .op_src1       (op_src1),
    .op_src2       (op_src2),
    .op_src1_use   (op_src1_use),
    .op_src2_use   (op_src2_use),
    .op_imm_use    (op_imm_use),
    .op_pair       (op_pair),
    .op_pair_first (op_pair_first),
    .pl_rdata      (pl_rdata),
    .rf_rdata      (rf_rdata),
    .rf_wen        (rf_wen),
    .rf_waddr      (rf_waddr),
    .rf_wdata      (rf_wdata),
    .res_valid     (res_valid),
    .res_tag       (res_tag),
    .res_data      (res_data),
    .cmp_valid     (cmp_valid),
    .cmp_rob       (cmp_rob),
    .cmp_status    (cmp_status),
    .busy          (execute_busy)
  );

  // register port, counters, BIST
  logic [MACROS-1:0][63:0] ram_rdata;
  logic                    bist_ren;
  logic [5:0]              bist_raddr;
  logic                    bist_wen;
  logic [5:0]              bist_waddr;
  logic [63:0]             bist_wdata;

  koshi_control #(
    .DEPTH (DEPTH)
  ) u_control (
    .reg_gclk         (reg_gclk),
    .clk              (gclk[0]),
    .scan_en          (scan_en),
    .core_rst         (core_rst),
    .reg_rst          (reg_rst),
    .reg_rst_core     (reg_rst_core),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .ev_issue         (ev_issue),
    .ev_replay        (ev_replay),
    .ev_bank_conflict (ev_bank_conflict),
    .ev_load_hold     (ev_load_hold),
    .ev_error         (ev_error),
    .idle             (issue_idle & ~execute_busy),
    .ram_rdata        (ram_rdata),
    .entry_limit      (entry_limit),
    .bist_active      (bist_active),
    .bist_ren         (bist_ren),
    .bist_raddr       (bist_raddr),
    .bist_wen         (bist_wen),
    .bist_waddr       (bist_waddr),
    .bist_wdata       (bist_wdata)
  );

  // payload macros, one per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_payload
    koshi_macro u_payload (
      .mclk        (mclk),
      .ren         (pl_ren[lane]),
      .raddr       (pl_raddr[lane]),
      .wen         (pl_wen[lane]),
      .waddr       (pl_waddr[lane]),
      .wdata       (pl_wdata[lane]),
      .bist_active (bist_active),
      .bist_ren    (bist_ren),
      .bist_raddr  (bist_raddr),
      .bist_wen    (bist_wen),
      .bist_waddr  (bist_waddr),
      .bist_wdata  (bist_wdata),
      .rdata       (ram_rdata[lane])
    );
    assign pl_rdata[lane] = ram_rdata[lane];
  end

  // register file, two copies of four banks
  for (genvar copy = 0; copy < CLUSTERS; copy++) begin : g_copy
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      koshi_macro u_bank (
        .mclk        (mclk),
        .ren         (rf_ren[copy][bank]),
        .raddr       (rf_raddr[copy][bank]),
        .wen         (rf_wen[copy][bank]),
        .waddr       (rf_waddr[copy][bank]),
        .wdata       (rf_wdata[copy][bank]),
        .bist_active (bist_active),
        .bist_ren    (bist_ren),
        .bist_raddr  (bist_raddr),
        .bist_wen    (bist_wen),
        .bist_waddr  (bist_waddr),
        .bist_wdata  (bist_wdata),
        .rdata       (ram_rdata[LANES + BANKS * copy + bank])
      );
      assign rf_rdata[copy][bank] = ram_rdata[LANES + BANKS * copy + bank];
    end
  end

endmodule
