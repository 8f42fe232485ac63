// Issue queue

module koshi_issue_queue
  import koshi_pkg::*;
#(
  parameter int DEPTH = DEPTH_DEFAULT
) (
  input  logic clk_queue,
  input  logic core_rst,

  // new entries from dispatch
  input  logic [LANES-1:0] slot_take,
  input  logic [LANES-1:0][1:0] slot_rank,
  input  logic [LANES-1:0][1:0] slot_lane,
  input  logic [LANES-1:0][5:0] slot_dst,
  input  logic [LANES-1:0] slot_dst_write,
  input  logic [LANES-1:0][TAG_W-1:0] slot_src1,
  input  logic [LANES-1:0][TAG_W-1:0] slot_src2,
  input  logic [LANES-1:0] slot_src1_use,
  input  logic [LANES-1:0] slot_src2_use,
  input  logic [LANES-1:0] slot_src2_read,
  input  logic [LANES-1:0] slot_imm_use,
  input  logic [LANES-1:0] slot_pair,
  input  logic [LANES-1:0][RAM_ADDR_W-1:0] slot_payload_index,
  input  logic [LANES-1:0] slot_ready1,
  input  logic [LANES-1:0] slot_ready2,

  // wakeups and kills
  input  logic [1:0] load_valid,
  input  logic [1:0][TAG_W-1:0] load_tag,
  input  logic [LANES-1:0] kill_valid,
  input  logic [LANES-1:0][5:0] kill_tag,

  // RF stage
  input  logic [LANES-1:0] pick_hold,
  input  logic [LANES-1:0] pair_hold,
  input  logic [LANES-1:0] pair_broadcast,
  input  logic [LANES-1:0][5:0] pair_tag,
  input  logic [LANES-1:0] replay,
  input  logic [LANES-1:0] advance,
  input  logic [LANES-1:0] wait_load,
  input  logic [LANES-1:0] confirm,

  // picks
  output logic [LANES-1:0] pick_valid,
  output logic [LANES-1:0][5:0] pick_dst,
  output logic [LANES-1:0] pick_dst_write,
  output logic [LANES-1:0][TAG_W-1:0] pick_src1,
  output logic [LANES-1:0][TAG_W-1:0] pick_src2,
  output logic [LANES-1:0] pick_src1_use,
  output logic [LANES-1:0] pick_src2_use,
  output logic [LANES-1:0] pick_src2_read,
  output logic [LANES-1:0] pick_imm_use,
  output logic [LANES-1:0] pick_pair,
  output logic [LANES-1:0][RAM_ADDR_W-1:0] pick_payload_index,
  output logic [CLUSTERS-1:0] older_lane,

  // lane broadcasts
  output logic [LANES-1:0] broadcast_valid,
  output logic [LANES-1:0][5:0] broadcast_tag
);

  localparam int SLOTS = 4;
  localparam int MAX_LEAVE = LANES;
  localparam int TAIL_W = $clog2(DEPTH + 1);

  // entry fields that stay fixed after insertion
  localparam int INFO_DST = 0;
  localparam int INFO_DST_WRITE = 6;
  localparam int INFO_SRC1 = 7;
  localparam int INFO_SRC2 = 15;
  localparam int INFO_SRC1_USE = 23;
  localparam int INFO_SRC2_USE = 24;
  localparam int INFO_SRC2_READ = 25;
  localparam int INFO_IMM_USE = 26;
  localparam int INFO_PAIR = 27;
  localparam int INFO_PAYLOAD = 28;
  localparam int INFO_LANE = 34;
  localparam int INFO_W = 36;

  // picker records: broadcast bit and tag, then the RF fields
  localparam int TAG_RECORD_W = 7;
  localparam int FIELD_RECORD_W = INFO_PAYLOAD + RAM_ADDR_W - INFO_DST_WRITE;

  localparam logic [1:0] ST_WAIT = 2'd0;
  localparam logic [1:0] ST_READ = 2'd1;
  localparam logic [1:0] ST_SECOND = 2'd2;
  localparam logic [1:0] ST_LEAVE = 2'd3;

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0][1:0] entry_state;
  logic [DEPTH-1:0][INFO_W-1:0] entry_info;
  logic [DEPTH-1:0] entry_ready1;
  logic [DEPTH-1:0] entry_ready2;
  logic [DEPTH-1:0] entry_delay1;
  logic [DEPTH-1:0] entry_delay2;
  logic [TAIL_W-1:0] tail;

  logic [SLOTS-1:0][INFO_W-1:0] slot_info;
  logic [DEPTH-1:0][MAX_LEAVE:0] take_old;
  logic [LANES-1:0] read_done;
  logic [DEPTH-1:0] leaving_next;
  logic [DEPTH-1:0] keep_next;
  logic [LANES-1:0][DEPTH-1:0] leave_lane;
  logic [LANES-1:0][DEPTH-1:0] leave_below;
  logic [DEPTH-1:0][MAX_LEAVE:0] shift_is;
  logic [DEPTH-1:0][MAX_LEAVE:0] take_old_next;
  logic [DEPTH-1:0][SLOTS-1:0] take_new;
  logic [DEPTH:0] tail_hot;

  logic [DEPTH-1:0] next_valid;
  logic [DEPTH-1:0][1:0] next_state;
  logic [DEPTH-1:0][INFO_W-1:0] next_info;
  logic [DEPTH-1:0] next_ready1;
  logic [DEPTH-1:0] next_ready2;
  logic [DEPTH-1:0] next_delay1;
  logic [DEPTH-1:0] next_delay2;
  logic [DEPTH-1:0] next_grant;

  logic [DEPTH-1:0][1:0] state_new;
  logic [DEPTH-1:0] ready1_new;
  logic [DEPTH-1:0] ready2_new;
  logic [DEPTH-1:0] delay1_new;
  logic [DEPTH-1:0] delay2_new;
  logic [TAIL_W-1:0] tail_next;

  logic [LANES-1:0][DEPTH-1:0] request;
  logic [LANES-1:0][DEPTH-1:0][TAG_RECORD_W-1:0] tag_data;
  logic [LANES-1:0][DEPTH-1:0][FIELD_RECORD_W-1:0] field_data;
  logic [LANES-1:0][TAG_RECORD_W-1:0] tag_result;
  logic [LANES-1:0][FIELD_RECORD_W-1:0] field_result;
  logic [LANES-1:0] found;
  logic [LANES-1:0][DEPTH-1:0] grant;
  logic [DEPTH-1:0] grant_any;
  logic [CLUSTERS-1:0][DEPTH-1:0] age_request;
  logic [CLUSTERS-1:0][DEPTH-1:0] age_lane;

  // Compare a source with every lane tag at once and qualify each compare by
  // the source bank, which is known early. Lane L only broadcasts bank L.
  function automatic logic lane_match(
    input logic [TAG_W-1:0] tag,
    input logic [LANES-1:0] valid,
    input logic [LANES-1:0][5:0] lane_tag
  );
    lane_match = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lane_match = lane_match | (tag[7:6] == 2'(l) && valid[l] && lane_tag[l] == tag[5:0]);
    end
  endfunction

  function automatic logic load_match(
    input logic [TAG_W-1:0] tag
  );
    load_match = (load_valid[0] && load_tag[0] == tag) || (load_valid[1] && load_tag[1] == tag);
  endfunction

  // pack the new entries
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_info[k][INFO_DST +: 6] = slot_dst[k];
      slot_info[k][INFO_DST_WRITE] = slot_dst_write[k];
      slot_info[k][INFO_SRC1 +: TAG_W] = slot_src1[k];
      slot_info[k][INFO_SRC2 +: TAG_W] = slot_src2[k];
      slot_info[k][INFO_SRC1_USE] = slot_src1_use[k];
      slot_info[k][INFO_SRC2_USE] = slot_src2_use[k];
      slot_info[k][INFO_SRC2_READ] = slot_src2_read[k];
      slot_info[k][INFO_IMM_USE] = slot_imm_use[k];
      slot_info[k][INFO_PAIR] = slot_pair[k];
      slot_info[k][INFO_PAYLOAD +: RAM_ADDR_W] = slot_payload_index[k];
      slot_info[k][INFO_LANE +: 2] = slot_lane[k];
    end
  end

  // Compaction selects are registered. The leave vector of the next cycle is
  // known once the RF stage has decided, so the shift selects for the next
  // cycle are built here and kept in flops (take_old). An entry confirmed in RF
  // is marked leaving and is removed one cycle later. Its credit is released at
  // the confirm, and the new credit reaches the queue three cycles later, after
  // the entry has gone.
  assign read_done = ~(replay | advance | wait_load);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [1:0] lane;
      lane = next_info[i][INFO_LANE +: 2];
      // empty and new positions carry ST_WAIT, so no valid term is needed
      leaving_next[i] = (next_state[i] == ST_READ && read_done[lane])
                        || (next_state[i] == ST_SECOND && !replay[lane]);
      keep_next[i] = next_valid[i] && !leaving_next[i];
      for (int l = 0; l < LANES; l++) begin
        leave_lane[l][i] = leaving_next[i] && lane == 2'(l);
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_leave
    koshi_iq_prefix #(
      .WIDTH(DEPTH)
    ) u_leave_prefix (
      .bits(leave_lane[l]),
      .below(leave_below[l])
    );
  end

  // count leaving entries below each position
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [2:0] count;
      count = 3'(leave_below[0][i]) + 3'(leave_below[1][i]) + 3'(leave_below[2][i]) + 3'(leave_below[3][i]);
      for (int s = 0; s <= MAX_LEAVE; s++) begin
        shift_is[i][s] = count == 3'(s);
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      for (int s = 0; s <= MAX_LEAVE; s++) begin
        if (i + s < DEPTH) begin
          take_old_next[i][s] = keep_next[i+s] && shift_is[i+s][s];
        end else begin
          take_old_next[i][s] = 1'b0;
        end
      end
    end
  end

  // select the old entry or new slot for each position
  always_comb begin
    for (int t = 0; t <= DEPTH; t++) begin
      tail_hot[t] = tail == TAIL_W'(t);
    end
    for (int i = 0; i < DEPTH; i++) begin
      for (int k = 0; k < SLOTS; k++) begin
        take_new[i][k] = 1'b0;
        for (int r = 0; r < SLOTS; r++) begin
          if (i >= r) begin
            take_new[i][k] = take_new[i][k] | (slot_take[k] && slot_rank[k] == 2'(r) && tail_hot[i-r]);
          end
        end
      end
    end
  end

  // move entries to their next positions
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      next_valid[i] = (|take_old[i]) | (|take_new[i]);
      next_state[i] = '0;
      next_info[i] = '0;
      next_ready1[i] = 1'b0;
      next_ready2[i] = 1'b0;
      next_delay1[i] = 1'b0;
      next_delay2[i] = 1'b0;
      next_grant[i] = 1'b0;
      for (int s = 0; s <= MAX_LEAVE; s++) begin
        if (i + s < DEPTH) begin
          next_state[i] = next_state[i] | ({2{take_old[i][s]}} & entry_state[i+s]);
          next_info[i] = next_info[i] | ({INFO_W{take_old[i][s]}} & entry_info[i+s]);
          next_ready1[i] = next_ready1[i] | (take_old[i][s] & entry_ready1[i+s]);
          next_ready2[i] = next_ready2[i] | (take_old[i][s] & entry_ready2[i+s]);
          next_delay1[i] = next_delay1[i] | (take_old[i][s] & entry_delay1[i+s]);
          next_delay2[i] = next_delay2[i] | (take_old[i][s] & entry_delay2[i+s]);
          next_grant[i] = next_grant[i] | (take_old[i][s] & grant_any[i+s]);
        end
      end
      for (int k = 0; k < SLOTS; k++) begin
        next_info[i] = next_info[i] | ({INFO_W{take_new[i][k]}} & slot_info[k]);
        next_ready1[i] = next_ready1[i] | (take_new[i][k] & slot_ready1[k]);
        next_ready2[i] = next_ready2[i] | (take_new[i][k] & slot_ready2[k]);
      end
    end
  end

  // wake and kill at the next positions
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [TAG_W-1:0] src1;
      logic [TAG_W-1:0] src2;
      logic same1;
      logic same2;
      logic wake1;
      logic wake2;
      logic kill1;
      logic kill2;
      src1 = next_info[i][INFO_SRC1 +: TAG_W];
      src2 = next_info[i][INFO_SRC2 +: TAG_W];
      same1 = src1[7] == next_info[i][INFO_LANE + 1];
      same2 = src2[7] == next_info[i][INFO_LANE + 1];
      wake1 = lane_match(src1, broadcast_valid, broadcast_tag) || load_match(src1);
      wake2 = lane_match(src2, broadcast_valid, broadcast_tag) || load_match(src2);
      kill1 = next_info[i][INFO_SRC1_USE] && lane_match(src1, kill_valid, kill_tag);
      kill2 = next_info[i][INFO_SRC2_USE] && lane_match(src2, kill_valid, kill_tag);
      ready1_new[i] = (next_ready1[i] || next_delay1[i] || (wake1 && same1)) && !kill1;
      ready2_new[i] = (next_ready2[i] || next_delay2[i] || (wake2 && same2)) && !kill2;
      delay1_new[i] = wake1 && !same1 && !kill1;
      delay2_new[i] = wake2 && !same2 && !kill2;
    end
  end

  // advance entry states
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [1:0] lane;
      lane = next_info[i][INFO_LANE +: 2];
      case (next_state[i])
        ST_WAIT: state_new[i] = next_grant[i] ? ST_READ : ST_WAIT;
        ST_READ: state_new[i] = replay[lane] ? ST_WAIT : (advance[lane] ? ST_SECOND : (wait_load[lane] ? ST_READ : ST_LEAVE));
        default: state_new[i] = replay[lane] ? ST_WAIT : ST_LEAVE;
      endcase
    end
  end

  // count the entries that stay
  always_comb begin
    logic [2:0] inserted;
    logic [2:0] confirmed;
    inserted = 3'(slot_take[0]) + 3'(slot_take[1]) + 3'(slot_take[2]) + 3'(slot_take[3]);
    confirmed = 3'(confirm[0]) + 3'(confirm[1]) + 3'(confirm[2]) + 3'(confirm[3]);
    tail_next = tail + TAIL_W'(inserted) - TAIL_W'(confirmed);
  end

  // control state
  always_ff @(posedge clk_queue) begin
    if (core_rst) begin
      entry_valid <= '0;
      take_old <= '0;
      tail <= '0;
    end else begin
      entry_valid <= next_valid;
      take_old <= take_old_next;
      tail <= tail_next;
    end
  end

  // entry contents
  always_ff @(posedge clk_queue) begin
    entry_state <= state_new;
    entry_info <= next_info;
    entry_ready1 <= ready1_new;
    entry_ready2 <= ready2_new;
    entry_delay1 <= delay1_new;
    entry_delay2 <= delay2_new;
  end

  // Build requests and picker records. The lane hold is applied at the root
  // and the grants, where it arrives early, rather than at every leaf.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < DEPTH; i++) begin
        request[l][i] = entry_valid[i] && entry_state[i] == ST_WAIT && entry_info[i][INFO_LANE +: 2] == 2'(l)
                        && entry_ready1[i] && entry_ready2[i];
        tag_data[l][i] = {request[l][i] && entry_info[i][INFO_DST_WRITE] && !entry_info[i][INFO_PAIR],
                          entry_info[i][INFO_DST +: 6]};
        field_data[l][i] = entry_info[i][INFO_DST_WRITE +: FIELD_RECORD_W];
      end
    end
  end

  // pick the oldest ready entry per lane
  for (genvar l = 0; l < LANES; l++) begin : g_pick
    logic [DEPTH-1:0] grant_raw;
    logic [INFO_W-1:0] root;

    koshi_picker #(
      .DEPTH(DEPTH),
      .TAG_WIDTH(TAG_RECORD_W),
      .FIELD_WIDTH(FIELD_RECORD_W)
    ) u_picker (
      .request(request[l]),
      .tag_data(tag_data[l]),
      .field_data(field_data[l]),
      .found(found[l]),
      .tag_result(tag_result[l]),
      .field_result(field_result[l]),
      .grant(grant_raw)
    );

    assign grant[l] = pick_hold[l] ? '0 : grant_raw;
    assign root = {2'(l), field_result[l], tag_result[l][5:0]};
    assign pick_valid[l] = found[l] && !pick_hold[l];
    assign pick_dst[l] = tag_result[l][5:0];
    assign pick_dst_write[l] = root[INFO_DST_WRITE];
    assign pick_src1[l] = root[INFO_SRC1 +: TAG_W];
    assign pick_src2[l] = root[INFO_SRC2 +: TAG_W];
    assign pick_src1_use[l] = root[INFO_SRC1_USE];
    assign pick_src2_use[l] = root[INFO_SRC2_USE];
    assign pick_src2_read[l] = root[INFO_SRC2_READ];
    assign pick_imm_use[l] = root[INFO_IMM_USE];
    assign pick_pair[l] = root[INFO_PAIR];
    assign pick_payload_index[l] = root[INFO_PAYLOAD +: RAM_ADDR_W];

    // A pair broadcasts from the RF stage one cycle after its pick. Its lane
    // picks nothing then, so the select is registered.
    assign broadcast_valid[l] = (tag_result[l][6] && !pick_hold[l]) || pair_broadcast[l];
    assign broadcast_tag[l] = pair_hold[l] ? pair_tag[l] : tag_result[l][5:0];
  end

  assign grant_any = grant[0] | grant[1] | grant[2] | grant[3];

  // find the older lane of next cycle's RF entries per cluster
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int i = 0; i < DEPTH; i++) begin
        logic second_next;
        second_next = entry_valid[i] && entry_state[i] == ST_READ && entry_info[i][INFO_PAIR]
                      && entry_info[i][INFO_LANE + 1] == 1'(c);
        age_request[c][i] = second_next || grant[2*c][i] || grant[2*c+1][i];
        age_lane[c][i] = entry_info[i][INFO_LANE];
      end
    end
  end

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_age
    koshi_iq_tree #(
      .LEAVES(DEPTH),
      .WIDTH(1)
    ) u_age (
      .request(age_request[c]),
      .data(age_lane[c]),
      .result(older_lane[c])
    );
  end

endmodule
