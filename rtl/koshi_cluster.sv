// Koshi execute cluster

module koshi_cluster
  import koshi_pkg::*;
#(
  parameter int CLUSTER = 0,
  localparam int CLUSTER_LANES = LANES / CLUSTERS
) (
  input  logic clk,
  input  logic rst,

  input  logic [CLUSTER_LANES-1:0] op_valid,
  input  logic [CLUSTER_LANES-1:0] op_load,
  input  logic [CLUSTER_LANES-1:0][RAM_ADDR_W-1:0] op_dst,
  input  logic [CLUSTER_LANES-1:0] op_dst_write,
  input  logic [CLUSTER_LANES-1:0][TAG_W-1:0] op_src1,
  input  logic [CLUSTER_LANES-1:0][TAG_W-1:0] op_src2,
  input  logic [CLUSTER_LANES-1:0] op_src1_use,
  input  logic [CLUSTER_LANES-1:0] op_src2_use,
  input  logic [CLUSTER_LANES-1:0] op_imm_use,
  input  logic [CLUSTER_LANES-1:0] op_pair,
  input  logic [CLUSTER_LANES-1:0] op_pair_first,
  input  logic [CLUSTER_LANES-1:0][FUNC_W-1:0] op_func,
  input  logic [CLUSTER_LANES-1:0][ROB_W-1:0] op_rob,
  input  logic [CLUSTER_LANES-1:0][PL_IMM_W-1:0] op_imm,
  input  logic [BANKS-1:0][DATA_W-1:0] rf_rdata,
  input  logic [CLUSTER_LANES-1:0][DATA_W-1:0] load_data,

  input  logic [CLUSTER_LANES-1:0] remote_valid,
  input  logic [CLUSTER_LANES-1:0][RAM_ADDR_W-1:0] remote_tag,
  input  logic [CLUSTER_LANES-1:0][DATA_W-1:0] remote_data,

  output logic [BANKS-1:0] rf_wen,
  output logic [BANKS-1:0][RAM_ADDR_W-1:0] rf_waddr,
  output logic [BANKS-1:0][DATA_W-1:0] rf_wdata,

  output logic [CLUSTER_LANES-1:0] result_write_valid,
  output logic [CLUSTER_LANES-1:0] result_complete_valid,
  output logic [CLUSTER_LANES-1:0][RAM_ADDR_W-1:0] result_tag,
  output logic [CLUSTER_LANES-1:0][DATA_W-1:0] result_data,
  output logic [CLUSTER_LANES-1:0][ROB_W-1:0] result_rob,
  output logic [CLUSTER_LANES-1:0][STATUS_W-1:0] result_status,
  output logic busy
);

  logic [CLUSTER_LANES-1:0] ex_write_valid;
  logic [CLUSTER_LANES-1:0] ex_complete_valid;
  logic [CLUSTER_LANES-1:0][RAM_ADDR_W-1:0] ex_tag;
  logic [CLUSTER_LANES-1:0] writeback_valid;
  logic [CLUSTER_LANES-1:0][RAM_ADDR_W-1:0] writeback_tag;
  logic [CLUSTER_LANES-1:0][DATA_W-1:0] writeback_data;

  logic [CLUSTER_LANES-1:0] transfer1_valid;
  logic [CLUSTER_LANES-1:0][RAM_ADDR_W-1:0] transfer1_tag;
  logic [CLUSTER_LANES-1:0][DATA_W-1:0] transfer1_data;
  logic [CLUSTER_LANES-1:0] transfer2_valid;
  logic [CLUSTER_LANES-1:0][RAM_ADDR_W-1:0] transfer2_tag;
  logic [CLUSTER_LANES-1:0][DATA_W-1:0] transfer2_data;

  logic [LANES-1:0] next_valid;
  logic [LANES-1:0][RAM_ADDR_W-1:0] next_tag;
  logic [LANES-1:0] near_valid;
  logic [LANES-1:0][RAM_ADDR_W-1:0] near_tag;
  logic [LANES-1:0][DATA_W-1:0] near_data;
  logic [LANES-1:0] far_valid;
  logic [LANES-1:0][RAM_ADDR_W-1:0] far_tag;
  logic [LANES-1:0][DATA_W-1:0] far_data;

  // receive the other cluster's results
  always_ff @(posedge clk) begin
    if (rst) begin
      transfer1_valid <= '0;
      transfer2_valid <= '0;
    end else begin
      transfer1_valid <= remote_valid;
      transfer2_valid <= transfer1_valid;
    end
  end

  // The transfer registers copy every cycle without an enable. Their source
  // changes only when a result is loaded, so they toggle no more often.
  always_ff @(posedge clk) begin
    transfer1_tag <= remote_tag;
    transfer1_data <= remote_data;
    transfer2_tag <= transfer1_tag;
    transfer2_data <= transfer1_data;
  end

  // arrange producers by lane
  // Own lanes offer the EX stage, result and writeback registers, the other
  // cluster's lanes its result register and the two transfer registers.
  for (genvar k = 0; k < LANES; k++) begin : g_view
    if (k / CLUSTER_LANES == CLUSTER) begin : g_own
      assign next_valid[k] = ex_write_valid[k % CLUSTER_LANES];
      assign next_tag[k] = ex_tag[k % CLUSTER_LANES];
      assign near_valid[k] = result_write_valid[k % CLUSTER_LANES];
      assign near_tag[k] = result_tag[k % CLUSTER_LANES];
      assign near_data[k] = result_data[k % CLUSTER_LANES];
      assign far_valid[k] = writeback_valid[k % CLUSTER_LANES];
      assign far_tag[k] = writeback_tag[k % CLUSTER_LANES];
      assign far_data[k] = writeback_data[k % CLUSTER_LANES];
      assign rf_wen[k] = result_write_valid[k % CLUSTER_LANES];
      assign rf_waddr[k] = result_tag[k % CLUSTER_LANES];
      assign rf_wdata[k] = result_data[k % CLUSTER_LANES];
    end else begin : g_remote
      assign next_valid[k] = remote_valid[k % CLUSTER_LANES];
      assign next_tag[k] = remote_tag[k % CLUSTER_LANES];
      assign near_valid[k] = transfer1_valid[k % CLUSTER_LANES];
      assign near_tag[k] = transfer1_tag[k % CLUSTER_LANES];
      assign near_data[k] = transfer1_data[k % CLUSTER_LANES];
      assign far_valid[k] = transfer2_valid[k % CLUSTER_LANES];
      assign far_tag[k] = transfer2_tag[k % CLUSTER_LANES];
      assign far_data[k] = transfer2_data[k % CLUSTER_LANES];
      assign rf_wen[k] = transfer1_valid[k % CLUSTER_LANES];
      assign rf_waddr[k] = transfer1_tag[k % CLUSTER_LANES];
      assign rf_wdata[k] = transfer1_data[k % CLUSTER_LANES];
    end
  end

  // build both lanes
  for (genvar i = 0; i < CLUSTER_LANES; i++) begin : g_lane
    koshi_ex_lane u_lane (
      .clk(clk),
      .rst(rst),
      .op_valid(op_valid[i]),
      .op_load(op_load[i]),
      .op_dst(op_dst[i]),
      .op_dst_write(op_dst_write[i]),
      .op_src1(op_src1[i]),
      .op_src2(op_src2[i]),
      .op_src1_use(op_src1_use[i]),
      .op_src2_use(op_src2_use[i]),
      .op_imm_use(op_imm_use[i]),
      .op_pair(op_pair[i]),
      .op_pair_first(op_pair_first[i]),
      .op_func(op_func[i]),
      .op_rob(op_rob[i]),
      .op_imm(op_imm[i]),
      .bank_data(rf_rdata),
      .load_data(load_data[i]),
      .next_valid(next_valid),
      .next_tag(next_tag),
      .near_valid(near_valid),
      .near_tag(near_tag),
      .near_data(near_data),
      .far_valid(far_valid),
      .far_tag(far_tag),
      .far_data(far_data),
      .ex_write_valid(ex_write_valid[i]),
      .ex_complete_valid(ex_complete_valid[i]),
      .ex_tag(ex_tag[i]),
      .result_write_valid(result_write_valid[i]),
      .result_complete_valid(result_complete_valid[i]),
      .result_tag(result_tag[i]),
      .result_data(result_data[i]),
      .result_rob(result_rob[i]),
      .result_status(result_status[i]),
      .writeback_valid(writeback_valid[i]),
      .writeback_tag(writeback_tag[i]),
      .writeback_data(writeback_data[i])
    );
  end

  assign busy = |ex_write_valid | |ex_complete_valid | |result_write_valid | |result_complete_valid | |transfer1_valid | |transfer2_valid;

endmodule
