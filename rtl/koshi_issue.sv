// Issue unit

module koshi_issue
  import koshi_pkg::*;
#(
  parameter int DEPTH = DEPTH_DEFAULT
) (
  input  logic clk_queue,
  input  logic clk_ctrl,
  input  logic core_rst,

  // dispatch
  input  logic [3:0] disp_valid,
  input  logic [4*UOP_W-1:0] disp_uop,
  output logic [2:0] disp_credit,

  // load return
  input  logic [1:0] ld_valid,
  input  logic [2*TAG_W-1:0] ld_tag,

  // settings
  input  logic [7:0] entry_limit,
  input  logic bist_active,

  // payload macros
  output logic [LANES-1:0] pl_wen,
  output logic [LANES-1:0][RAM_ADDR_W-1:0] pl_waddr,
  output logic [LANES-1:0][PAYLOAD_W-1:0] pl_wdata,
  output logic [LANES-1:0] pl_ren,
  output logic [LANES-1:0][RAM_ADDR_W-1:0] pl_raddr,

  // register file banks
  output logic [CLUSTERS-1:0][BANKS-1:0] rf_ren,
  output logic [CLUSTERS-1:0][BANKS-1:0][RAM_ADDR_W-1:0] rf_raddr,

  // operand stage
  output logic [LANES-1:0] op_valid,
  output logic [LANES-1:0] op_load,
  output logic [LANES-1:0][TAG_W-1:0] op_dst,
  output logic [LANES-1:0] op_dst_write,
  output logic [LANES-1:0][TAG_W-1:0] op_src1,
  output logic [LANES-1:0][TAG_W-1:0] op_src2,
  output logic [LANES-1:0] op_src1_use,
  output logic [LANES-1:0] op_src2_use,
  output logic [LANES-1:0] op_imm_use,
  output logic [LANES-1:0] op_pair,
  output logic [LANES-1:0] op_pair_first,

  // events
  output logic [LANES-1:0] ev_issue,
  output logic [LANES-1:0] ev_replay,
  output logic [LANES-1:0] ev_bank_conflict,
  output logic [LANES-1:0] ev_load_hold,
  output logic [ERR_KINDS-1:0] ev_error,
  output logic idle
);

  // dispatch to queue
  logic [3:0] slot_take;
  logic [3:0][1:0] slot_rank;
  logic [3:0][1:0] slot_lane;
  logic [3:0][5:0] slot_dst;
  logic [3:0] slot_dst_write;
  logic [3:0][TAG_W-1:0] slot_src1;
  logic [3:0][TAG_W-1:0] slot_src2;
  logic [3:0] slot_src1_use;
  logic [3:0] slot_src2_use;
  logic [3:0] slot_src2_read;
  logic [3:0] slot_imm_use;
  logic [3:0] slot_pair;
  logic [3:0][RAM_ADDR_W-1:0] slot_payload_index;
  logic [3:0] slot_ready1;
  logic [3:0] slot_ready2;

  // ready table
  logic [7:0][TAG_W-1:0] lookup_tag;
  logic [7:0] lookup_ready;
  logic [3:0] clear_valid;
  logic [3:0][TAG_W-1:0] clear_tag;

  // credits
  logic [3:0] credit_above;
  logic [2:0] credit_consumed;
  logic [2:0] credit_released;
  logic credit_idle;

  // loads
  logic [1:0] load_valid;
  logic [1:0][TAG_W-1:0] load_tag;
  logic [LANES-1:0] load_hold;
  logic [LANES-1:0] load_rf_valid;
  logic [LANES-1:0][5:0] load_rf_tag;
  logic load_busy;

  // queue to RF stage
  logic [LANES-1:0] pick_valid;
  logic [LANES-1:0][5:0] pick_dst;
  logic [LANES-1:0] pick_dst_write;
  logic [LANES-1:0][TAG_W-1:0] pick_src1;
  logic [LANES-1:0][TAG_W-1:0] pick_src2;
  logic [LANES-1:0] pick_src1_use;
  logic [LANES-1:0] pick_src2_use;
  logic [LANES-1:0] pick_src2_read;
  logic [LANES-1:0] pick_imm_use;
  logic [LANES-1:0] pick_pair;
  logic [LANES-1:0][RAM_ADDR_W-1:0] pick_payload_index;
  logic [CLUSTERS-1:0] older_lane;
  logic [LANES-1:0] broadcast_valid;
  logic [LANES-1:0][5:0] broadcast_tag;

  // RF stage to queue
  logic [LANES-1:0] replay;
  logic [LANES-1:0] advance;
  logic [LANES-1:0] wait_load;
  logic [LANES-1:0] confirm;
  logic [LANES-1:0] kill_valid;
  logic [LANES-1:0][5:0] kill_tag;
  logic [LANES-1:0] pick_hold;
  logic [LANES-1:0] pair_hold;
  logic [LANES-1:0] pair_broadcast;
  logic [LANES-1:0][5:0] pair_tag;
  logic [LANES-1:0][RAM_ADDR_W-1:0] free_index;
  logic rf_busy;

  koshi_dispatch u_dispatch (
    .clk_ctrl(clk_ctrl),
    .core_rst(core_rst),
    .disp_valid(disp_valid),
    .disp_uop(disp_uop),
    .credit_above(credit_above),
    .free_valid(confirm),
    .free_index(free_index),
    .lookup_tag(lookup_tag),
    .lookup_ready(lookup_ready),
    .clear_valid(clear_valid),
    .clear_tag(clear_tag),
    .slot_take(slot_take),
    .slot_rank(slot_rank),
    .slot_lane(slot_lane),
    .slot_dst(slot_dst),
    .slot_dst_write(slot_dst_write),
    .slot_src1(slot_src1),
    .slot_src2(slot_src2),
    .slot_src1_use(slot_src1_use),
    .slot_src2_use(slot_src2_use),
    .slot_src2_read(slot_src2_read),
    .slot_imm_use(slot_imm_use),
    .slot_pair(slot_pair),
    .slot_payload_index(slot_payload_index),
    .slot_ready1(slot_ready1),
    .slot_ready2(slot_ready2),
    .credit_consumed(credit_consumed),
    .credit_released(credit_released),
    .pl_wen(pl_wen),
    .pl_waddr(pl_waddr),
    .pl_wdata(pl_wdata),
    .error_credit(ev_error[ERR_NO_CREDIT]),
    .error_lane(ev_error[ERR_LANE_TWICE])
  );

  koshi_credits u_credits (
    .clk_ctrl(clk_ctrl),
    .core_rst(core_rst),
    .entry_limit(entry_limit),
    .bist_active(bist_active),
    .credit_consumed(credit_consumed),
    .credit_released(credit_released),
    .confirm(confirm),
    .disp_credit(disp_credit),
    .credit_above(credit_above),
    .credit_idle(credit_idle)
  );

  koshi_ready_table u_ready_table (
    .clk_ctrl(clk_ctrl),
    .core_rst(core_rst),
    .lookup_tag(lookup_tag),
    .lookup_ready(lookup_ready),
    .broadcast_valid(broadcast_valid),
    .broadcast_tag(broadcast_tag),
    .load_valid(load_valid),
    .load_tag(load_tag),
    .kill_valid(kill_valid),
    .kill_tag(kill_tag),
    .clear_valid(clear_valid),
    .clear_tag(clear_tag)
  );

  koshi_load_tags u_load_tags (
    .clk_ctrl(clk_ctrl),
    .core_rst(core_rst),
    .ld_valid(ld_valid),
    .ld_tag(ld_tag),
    .load_valid(load_valid),
    .load_tag(load_tag),
    .load_hold(load_hold),
    .load_rf_valid(load_rf_valid),
    .load_rf_tag(load_rf_tag),
    .load_busy(load_busy),
    .ev_load_hold(ev_load_hold),
    .error_load(ev_error[ERR_LOAD_BANK])
  );

  koshi_issue_queue #(
    .DEPTH(DEPTH)
  ) u_queue (
    .clk_queue(clk_queue),
    .core_rst(core_rst),
    .slot_take(slot_take),
    .slot_rank(slot_rank),
    .slot_lane(slot_lane),
    .slot_dst(slot_dst),
    .slot_dst_write(slot_dst_write),
    .slot_src1(slot_src1),
    .slot_src2(slot_src2),
    .slot_src1_use(slot_src1_use),
    .slot_src2_use(slot_src2_use),
    .slot_src2_read(slot_src2_read),
    .slot_imm_use(slot_imm_use),
    .slot_pair(slot_pair),
    .slot_payload_index(slot_payload_index),
    .slot_ready1(slot_ready1),
    .slot_ready2(slot_ready2),
    .load_valid(load_valid),
    .load_tag(load_tag),
    .kill_valid(kill_valid),
    .kill_tag(kill_tag),
    .pick_hold(pick_hold),
    .pair_hold(pair_hold),
    .pair_broadcast(pair_broadcast),
    .pair_tag(pair_tag),
    .replay(replay),
    .advance(advance),
    .wait_load(wait_load),
    .confirm(confirm),
    .pick_valid(pick_valid),
    .pick_dst(pick_dst),
    .pick_dst_write(pick_dst_write),
    .pick_src1(pick_src1),
    .pick_src2(pick_src2),
    .pick_src1_use(pick_src1_use),
    .pick_src2_use(pick_src2_use),
    .pick_src2_read(pick_src2_read),
    .pick_imm_use(pick_imm_use),
    .pick_pair(pick_pair),
    .pick_payload_index(pick_payload_index),
    .older_lane(older_lane),
    .broadcast_valid(broadcast_valid),
    .broadcast_tag(broadcast_tag)
  );

  koshi_register_read u_register_read (
    .clk_ctrl(clk_ctrl),
    .core_rst(core_rst),
    .pick_valid(pick_valid),
    .pick_dst(pick_dst),
    .pick_dst_write(pick_dst_write),
    .pick_src1(pick_src1),
    .pick_src2(pick_src2),
    .pick_src1_use(pick_src1_use),
    .pick_src2_use(pick_src2_use),
    .pick_src2_read(pick_src2_read),
    .pick_imm_use(pick_imm_use),
    .pick_pair(pick_pair),
    .pick_payload_index(pick_payload_index),
    .older_lane(older_lane),
    .load_hold(load_hold),
    .load_rf_valid(load_rf_valid),
    .load_rf_tag(load_rf_tag),
    .pl_ren(pl_ren),
    .pl_raddr(pl_raddr),
    .rf_ren(rf_ren),
    .rf_raddr(rf_raddr),
    .replay(replay),
    .advance(advance),
    .wait_load(wait_load),
    .confirm(confirm),
    .kill_valid(kill_valid),
    .kill_tag(kill_tag),
    .pick_hold(pick_hold),
    .pair_hold(pair_hold),
    .pair_broadcast(pair_broadcast),
    .pair_tag(pair_tag),
    .free_index(free_index),
    .rf_busy(rf_busy),
    .op_valid(op_valid),
    .op_load(op_load),
    .op_dst(op_dst),
    .op_dst_write(op_dst_write),
    .op_src1(op_src1),
    .op_src2(op_src2),
    .op_src1_use(op_src1_use),
    .op_src2_use(op_src2_use),
    .op_imm_use(op_imm_use),
    .op_pair(op_pair),
    .op_pair_first(op_pair_first),
    .ev_issue(ev_issue),
    .ev_replay(ev_replay),
    .ev_bank_conflict(ev_bank_conflict)
  );

  assign idle = credit_idle && !rf_busy && !load_busy;

endmodule
