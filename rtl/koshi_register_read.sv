// Register read stage

module koshi_register_read
  import koshi_pkg::*;
(
  input  logic clk_ctrl,
  input  logic core_rst,

  // picks from the queue
  input  logic [LANES-1:0] pick_valid,
  input  logic [LANES-1:0][5:0] pick_dst,
  input  logic [LANES-1:0] pick_dst_write,
  input  logic [LANES-1:0][TAG_W-1:0] pick_src1,
  input  logic [LANES-1:0][TAG_W-1:0] pick_src2,
  input  logic [LANES-1:0] pick_src1_use,
  input  logic [LANES-1:0] pick_src2_use,
  input  logic [LANES-1:0] pick_src2_read,
  input  logic [LANES-1:0] pick_imm_use,
  input  logic [LANES-1:0] pick_pair,
  input  logic [LANES-1:0][RAM_ADDR_W-1:0] pick_payload_index,
  input  logic [CLUSTERS-1:0] older_lane,

  // load returns
  input  logic [LANES-1:0] load_hold,
  input  logic [LANES-1:0] load_rf_valid,
  input  logic [LANES-1:0][5:0] load_rf_tag,

  // macro reads
  output logic [LANES-1:0] pl_ren,
  output logic [LANES-1:0][RAM_ADDR_W-1:0] pl_raddr,
  output logic [CLUSTERS-1:0][BANKS-1:0] rf_ren,
  output logic [CLUSTERS-1:0][BANKS-1:0][RAM_ADDR_W-1:0] rf_raddr,

  // decisions back to the queue
  output logic [LANES-1:0] replay,
  output logic [LANES-1:0] advance,
  output logic [LANES-1:0] wait_load,
  output logic [LANES-1:0] confirm,
  output logic [LANES-1:0] kill_valid,
  output logic [LANES-1:0][5:0] kill_tag,
  output logic [LANES-1:0] pick_hold,
  output logic [LANES-1:0] pair_hold,
  output logic [LANES-1:0] pair_broadcast,
  output logic [LANES-1:0][5:0] pair_tag,
  output logic [LANES-1:0][RAM_ADDR_W-1:0] free_index,
  output logic rf_busy,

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
  output logic [LANES-1:0] ev_bank_conflict
);

  logic [LANES-1:0] rf_valid;
  logic [LANES-1:0] rf_second;
  logic [LANES-1:0][5:0] rf_dst;
  logic [LANES-1:0] rf_dst_write;
  logic [LANES-1:0][TAG_W-1:0] rf_src1;
  logic [LANES-1:0][TAG_W-1:0] rf_src2;
  logic [LANES-1:0] rf_src1_use;
  logic [LANES-1:0] rf_src2_use;
  logic [LANES-1:0] rf_src2_read;
  logic [LANES-1:0] rf_imm_use;
  logic [LANES-1:0] rf_pair;
  logic [LANES-1:0][RAM_ADDR_W-1:0] rf_payload_index;
  logic [CLUSTERS-1:0] rf_older;
  logic [LANES-1:0] kill_last_valid;
  logic [LANES-1:0][5:0] kill_last_tag;

  logic [LANES-1:0] at_first;
  logic [LANES-1:0] first;
  logic [LANES-1:0] read1;
  logic [LANES-1:0] read2;
  logic [LANES-1:0][BANKS-1:0] bank_mask;
  logic [LANES-1:0] lost;
  logic [LANES-1:0] source_killed;

  function automatic logic killed_last(
    input logic [TAG_W-1:0] tag
  );
    killed_last = kill_last_valid[tag[7:6]] && kill_last_tag[tag[7:6]] == tag[5:0];
  endfunction

  // list the bank reads of each lane
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      source_killed[l] = rf_valid[l] && !rf_second[l]
                         && ((rf_src1_use[l] && killed_last(rf_src1[l])) || (rf_src2_use[l] && killed_last(rf_src2[l])));
      // A pair whose first read meets a load hold on its lane waits in RF,
      // reading no bank, until a cycle without a hold.
      at_first[l] = rf_valid[l] && !rf_second[l];
      wait_load[l] = at_first[l] && rf_pair[l] && load_hold[l] && !source_killed[l];
      first[l] = at_first[l] && !(rf_pair[l] && load_hold[l]);
      read1[l] = first[l] && rf_src1_use[l];
      read2[l] = (first[l] && rf_src2_read[l]) || (rf_valid[l] && rf_second[l]);
      for (int b = 0; b < BANKS; b++) begin
        bank_mask[l][b] = (read1[l] && rf_src1[l][7:6] == 2'(b)) || (read2[l] && rf_src2[l][7:6] == 2'(b));
      end
    end
  end

  // arbitrate each bank of each cluster by age
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      logic [BANKS-1:0] clash;
      clash = bank_mask[2*c] & bank_mask[2*c+1];
      lost[2*c] = (|clash) && rf_older[c];
      lost[2*c+1] = (|clash) && !rf_older[c];
      for (int b = 0; b < BANKS; b++) begin
        logic lower_wins;
        logic [RAM_ADDR_W-1:0] lower_addr;
        logic [RAM_ADDR_W-1:0] upper_addr;
        lower_wins = bank_mask[2*c][b] && !(bank_mask[2*c+1][b] && rf_older[c]);
        lower_addr = (read1[2*c] && rf_src1[2*c][7:6] == 2'(b)) ? rf_src1[2*c][5:0] : rf_src2[2*c][5:0];
        upper_addr = (read1[2*c+1] && rf_src1[2*c+1][7:6] == 2'(b)) ? rf_src1[2*c+1][5:0] : rf_src2[2*c+1][5:0];
        rf_ren[c][b] = bank_mask[2*c][b] || bank_mask[2*c+1][b];
        rf_raddr[c][b] = lower_wins ? lower_addr : upper_addr;
      end
    end
  end

  // decide replay, second read or confirm
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      replay[l] = lost[l] || source_killed[l];
      advance[l] = first[l] && rf_pair[l] && !replay[l];
      confirm[l] = rf_valid[l] && !replay[l] && (!rf_pair[l] || rf_second[l]);
      kill_valid[l] = (replay[l] || wait_load[l]) && rf_dst_write[l];
      pair_hold[l] = at_first[l] && rf_pair[l];

      // A pair that is replayed or waits for a load hold kills its dst here,
      // and the kill overrides this broadcast.
      pair_broadcast[l] = pair_hold[l] && rf_dst_write[l];
      pl_ren[l] = rf_valid[l] && (!rf_pair[l] || rf_second[l]);
    end
  end

  assign kill_tag = rf_dst;
  assign pair_tag = rf_dst;
  assign pick_hold = pair_hold | load_hold;
  assign pl_raddr = rf_payload_index;
  assign free_index = rf_payload_index;
  assign rf_busy = |rf_valid;

  // control state
  always_ff @(posedge clk_ctrl) begin
    if (core_rst) begin
      rf_valid <= '0;
      kill_last_valid <= '0;
      op_valid <= '0;
      op_load <= '0;
      op_pair <= '0;
      op_pair_first <= '0;
      ev_issue <= '0;
      ev_replay <= '0;
      ev_bank_conflict <= '0;
    end else begin
      rf_valid <= pick_valid | advance | wait_load;
      kill_last_valid <= kill_valid;
      op_valid <= confirm | load_rf_valid;
      op_load <= load_rf_valid;
      op_pair <= confirm & rf_pair;
      op_pair_first <= advance;
      ev_issue <= confirm;
      ev_replay <= replay;
      ev_bank_conflict <= lost | (first & rf_pair);
    end
  end

  // load the picked entry, hold it for a pair's second read
  always_ff @(posedge clk_ctrl) begin
    rf_second <= advance;
    rf_older <= older_lane;
    kill_last_tag <= kill_tag;
    for (int l = 0; l < LANES; l++) begin
      if (pick_valid[l]) begin
        rf_dst[l] <= pick_dst[l];
        rf_dst_write[l] <= pick_dst_write[l];
        rf_src1[l] <= pick_src1[l];
        rf_src2[l] <= pick_src2[l];
        rf_src1_use[l] <= pick_src1_use[l];
        rf_src2_use[l] <= pick_src2_use[l];
        rf_src2_read[l] <= pick_src2_read[l];
        rf_imm_use[l] <= pick_imm_use[l];
        rf_pair[l] <= pick_pair[l];
        rf_payload_index[l] <= pick_payload_index[l];
      end
    end
  end

  // operand stage fields, a load takes its lane's slot
  always_ff @(posedge clk_ctrl) begin
    for (int l = 0; l < LANES; l++) begin
      op_dst[l] <= {2'(l), load_rf_valid[l] ? load_rf_tag[l] : rf_dst[l]};
      op_dst_write[l] <= load_rf_valid[l] || rf_dst_write[l];
      op_src1[l] <= rf_src1[l];
      op_src2[l] <= rf_src2[l];
      op_src1_use[l] <= !load_rf_valid[l] && rf_src1_use[l];
      op_src2_use[l] <= !load_rf_valid[l] && rf_src2_use[l];
      op_imm_use[l] <= !load_rf_valid[l] && rf_imm_use[l];
    end
  end

endmodule
