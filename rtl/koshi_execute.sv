// Koshi execute unit

module koshi_execute
  import koshi_pkg::*;
(
  input  logic [CLUSTERS-1:0] clk_cluster,
  input  logic clk_ctrl,
  input  logic core_rst,

  input  logic [1:0] ld_valid,
  input  logic [2*TAG_W-1:0] ld_tag,
  input  logic [2*DATA_W-1:0] ld_data,

  input  logic [LANES-1:0] op_valid,
  input  logic [LANES-1:0] op_load,
  input  logic [LANES-1:0][TAG_W-1:0] op_dst,
  input  logic [LANES-1:0] op_dst_write,
  input  logic [LANES-1:0][TAG_W-1:0] op_src1,
  input  logic [LANES-1:0][TAG_W-1:0] op_src2,
  input  logic [LANES-1:0] op_src1_use,
  input  logic [LANES-1:0] op_src2_use,
  input  logic [LANES-1:0] op_imm_use,
  input  logic [LANES-1:0] op_pair,
  input  logic [LANES-1:0] op_pair_first,

  input  logic [LANES-1:0][PAYLOAD_W-1:0] pl_rdata,
  input  logic [CLUSTERS-1:0][BANKS-1:0][DATA_W-1:0] rf_rdata,
  output logic [CLUSTERS-1:0][BANKS-1:0] rf_wen,
  output logic [CLUSTERS-1:0][BANKS-1:0][RAM_ADDR_W-1:0] rf_waddr,
  output logic [CLUSTERS-1:0][BANKS-1:0][DATA_W-1:0] rf_wdata,

  output logic [LANES-1:0] res_valid,
  output logic [LANES*TAG_W-1:0] res_tag,
  output logic [LANES*DATA_W-1:0] res_data,
  output logic [LANES-1:0] cmp_valid,
  output logic [LANES*ROB_W-1:0] cmp_rob,
  output logic [LANES*STATUS_W-1:0] cmp_status,
  output logic busy
);

  localparam int CLUSTER_LANES = LANES / CLUSTERS;

  logic [LANES-1:0][RAM_ADDR_W-1:0] lane_dst;
  logic [LANES-1:0][FUNC_W-1:0] lane_func;
  logic [LANES-1:0][ROB_W-1:0] lane_rob;
  logic [LANES-1:0][PL_IMM_W-1:0] lane_imm;
  logic [LANES-1:0][DATA_W-1:0] load_data;
  logic load_busy;

  logic [LANES-1:0] result_write_valid;
  logic [LANES-1:0] result_complete_valid;
  logic [LANES-1:0][RAM_ADDR_W-1:0] result_tag;
  logic [LANES-1:0][DATA_W-1:0] result_data;
  logic [LANES-1:0][ROB_W-1:0] result_rob;
  logic [LANES-1:0][STATUS_W-1:0] result_status;
  logic [CLUSTERS-1:0] cluster_busy;

  // split payload words
  // The lane is implied by the destination's bank, so only the address bits
  // travel down the pipe.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_field
    assign lane_dst[lane] = op_dst[lane][RAM_ADDR_W-1:0];
    assign lane_func[lane] = pl_rdata[lane][PL_FUNC_LO +: FUNC_W];
    assign lane_rob[lane] = pl_rdata[lane][PL_ROB_LO +: ROB_W];
    assign lane_imm[lane] = pl_rdata[lane][PL_IMM_LO +: PL_IMM_W];
  end

  // pass load data to the lanes
  koshi_ex_load u_load (
    .clk(clk_ctrl),
    .rst(core_rst),
    .ld_valid(ld_valid),
    .ld_tag(ld_tag),
    .ld_data(ld_data),
    .lane_data(load_data),
    .busy(load_busy)
  );

  // build both clusters
  // Each cluster sends its result registers to the other one, which keeps
  // them in its transfer registers.
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    localparam int OWN = c * CLUSTER_LANES;
    localparam int OTHER = (CLUSTERS - 1 - c) * CLUSTER_LANES;

    koshi_cluster #(
      .CLUSTER(c)
    ) u_cluster (
      .clk(clk_cluster[c]),
      .rst(core_rst),
      .op_valid(op_valid[OWN +: CLUSTER_LANES]),
      .op_load(op_load[OWN +: CLUSTER_LANES]),
      .op_dst(lane_dst[OWN +: CLUSTER_LANES]),
      .op_dst_write(op_dst_write[OWN +: CLUSTER_LANES]),
      .op_src1(op_src1[OWN +: CLUSTER_LANES]),
      .op_src2(op_src2[OWN +: CLUSTER_LANES]),
      .op_src1_use(op_src1_use[OWN +: CLUSTER_LANES]),
      .op_src2_use(op_src2_use[OWN +: CLUSTER_LANES]),
      .op_imm_use(op_imm_use[OWN +: CLUSTER_LANES]),
      .op_pair(op_pair[OWN +: CLUSTER_LANES]),
      .op_pair_first(op_pair_first[OWN +: CLUSTER_LANES]),
      .op_func(lane_func[OWN +: CLUSTER_LANES]),
      .op_rob(lane_rob[OWN +: CLUSTER_LANES]),
      .op_imm(lane_imm[OWN +: CLUSTER_LANES]),
      .rf_rdata(rf_rdata[c]),
      .load_data(load_data[OWN +: CLUSTER_LANES]),
      .remote_valid(result_write_valid[OTHER +: CLUSTER_LANES]),
      .remote_tag(result_tag[OTHER +: CLUSTER_LANES]),
      .remote_data(result_data[OTHER +: CLUSTER_LANES]),
      .rf_wen(rf_wen[c]),
      .rf_waddr(rf_waddr[c]),
      .rf_wdata(rf_wdata[c]),
      .result_write_valid(result_write_valid[OWN +: CLUSTER_LANES]),
      .result_complete_valid(result_complete_valid[OWN +: CLUSTER_LANES]),
      .result_tag(result_tag[OWN +: CLUSTER_LANES]),
      .result_data(result_data[OWN +: CLUSTER_LANES]),
      .result_rob(result_rob[OWN +: CLUSTER_LANES]),
      .result_status(result_status[OWN +: CLUSTER_LANES]),
      .busy(cluster_busy[c])
    );
  end

  // drive result and completion buses
  for (genvar lane = 0; lane < LANES; lane++) begin : g_bus
    assign res_tag[TAG_W*lane +: TAG_W] = {(TAG_W-RAM_ADDR_W)'(lane), result_tag[lane]};
    assign res_data[DATA_W*lane +: DATA_W] = result_data[lane];
    assign cmp_rob[ROB_W*lane +: ROB_W] = result_rob[lane];
    assign cmp_status[STATUS_W*lane +: STATUS_W] = result_status[lane];
  end

  assign res_valid = result_write_valid;
  assign cmp_valid = result_complete_valid;

  assign busy = |op_valid | |cluster_busy | load_busy;

endmodule
