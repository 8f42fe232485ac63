// Dispatch and payload free lists

module koshi_dispatch
  import koshi_pkg::*;
(
  input  logic clk_ctrl,
  input  logic core_rst,

  // dispatch port
  input  logic [3:0] disp_valid,
  input  logic [4*UOP_W-1:0] disp_uop,

  // credits and frees
  input  logic [3:0] credit_above,
  input  logic [LANES-1:0] free_valid,
  input  logic [LANES-1:0][RAM_ADDR_W-1:0] free_index,

  // ready table
  output logic [7:0][TAG_W-1:0] lookup_tag,
  input  logic [7:0] lookup_ready,
  output logic [3:0] clear_valid,
  output logic [3:0][TAG_W-1:0] clear_tag,

  // new entries
  output logic [3:0] slot_take,
  output logic [3:0][1:0] slot_rank,
  output logic [3:0][1:0] slot_lane,
  output logic [3:0][5:0] slot_dst,
  output logic [3:0] slot_dst_write,
  output logic [3:0][TAG_W-1:0] slot_src1,
  output logic [3:0][TAG_W-1:0] slot_src2,
  output logic [3:0] slot_src1_use,
  output logic [3:0] slot_src2_use,
  output logic [3:0] slot_src2_read,
  output logic [3:0] slot_imm_use,
  output logic [3:0] slot_pair,
  output logic [3:0][RAM_ADDR_W-1:0] slot_payload_index,
  output logic [3:0] slot_ready1,
  output logic [3:0] slot_ready2,

  // credit counts at IN
  output logic [2:0] credit_consumed,
  output logic [2:0] credit_released,

  // payload writes
  output logic [LANES-1:0] pl_wen,
  output logic [LANES-1:0][RAM_ADDR_W-1:0] pl_waddr,
  output logic [LANES-1:0][PAYLOAD_W-1:0] pl_wdata,

  // protocol errors, one cycle late
  output logic error_credit,
  output logic error_lane
);

  localparam int SLOTS = 4;
  localparam int HEADER_W = UOP_IMM_USE + 1;

  logic [SLOTS-1:0] port_valid;
  logic [SLOTS-1:0][HEADER_W-1:0] port_header;
  logic [SLOTS-1:0][PAYLOAD_W-1:0] port_payload;

  logic [SLOTS-1:0] is_load;
  logic [SLOTS-1:0] writes;
  logic [SLOTS-1:0] credit_ok;
  logic [SLOTS-1:0] lane_drop;
  logic [SLOTS-1:0] accept;

  logic [LANES-1:0][RAM_WORDS-1:0] free_slots;
  logic [LANES-1:0][RAM_ADDR_W-1:0] free_next;
  logic [LANES-1:0][RAM_WORDS-1:0] free_after;
  logic [LANES-1:0][RAM_WORDS-1:0] free_after_before;
  logic [LANES-1:0][RAM_WORDS-1:0] free_update;
  logic [LANES-1:0][RAM_ADDR_W-1:0] free_first;

  // capture the port
  always_ff @(posedge clk_ctrl) begin
    if (core_rst) begin
      port_valid <= '0;
    end else begin
      port_valid <= disp_valid;
    end
  end

  always_ff @(posedge clk_ctrl) begin
    for (int s = 0; s < SLOTS; s++) begin
      port_header[s] <= disp_uop[UOP_W*s +: HEADER_W];
      port_payload[s] <= disp_uop[UOP_W*s + UOP_PAYLOAD_LO +: PAYLOAD_W];
    end
  end

  // unpack the header fields
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_lane[s] = port_header[s][UOP_DST_LO + 6 +: 2];
      slot_dst[s] = port_header[s][UOP_DST_LO +: 6];
      slot_dst_write[s] = port_header[s][UOP_DST_WRITE];
      slot_src1[s] = port_header[s][UOP_SRC1_LO +: TAG_W];
      slot_src2[s] = port_header[s][UOP_SRC2_LO +: TAG_W];
      slot_src1_use[s] = port_header[s][UOP_SRC1_USE];
      slot_src2_use[s] = port_header[s][UOP_SRC2_USE] && !port_header[s][UOP_IMM_USE];
      slot_imm_use[s] = port_header[s][UOP_IMM_USE];
      is_load[s] = port_header[s][UOP_LOAD];
      writes[s] = port_header[s][UOP_DST_WRITE] || port_header[s][UOP_LOAD];
    end
  end

  // drop micro-ops beyond the held credits, youngest first
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [2:0] older;
      older = '0;
      for (int j = 0; j < s; j++) begin
        older = older + 3'(port_valid[j]);
      end
      credit_ok[s] = port_valid[s] && credit_above[older[1:0]];
    end
  end

  // keep the oldest micro-op of each lane
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      lane_drop[s] = 1'b0;
      for (int j = 0; j < s; j++) begin
        lane_drop[s] = lane_drop[s] | (credit_ok[j] && slot_lane[j] == slot_lane[s]);
      end
      lane_drop[s] = lane_drop[s] && credit_ok[s];
    end
    accept = credit_ok & ~lane_drop;
    slot_take = accept & ~is_load;
  end

  // rank the entries that take a queue position
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_rank[s] = '0;
      for (int j = 0; j < s; j++) begin
        slot_rank[s] = slot_rank[s] + 2'(slot_take[j]);
      end
    end
  end

  // count credits used and released at IN
  always_comb begin
    credit_consumed = 3'(credit_ok[0]) + 3'(credit_ok[1]) + 3'(credit_ok[2]) + 3'(credit_ok[3]);
    credit_released = '0;
    for (int s = 0; s < SLOTS; s++) begin
      credit_released = credit_released + 3'(lane_drop[s] || (accept[s] && is_load[s]));
    end
  end

  // look up sources, older slots of the group count as not ready
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [1:0] older_writes;
      lookup_tag[2*s] = slot_src1[s];
      lookup_tag[2*s+1] = slot_src2[s];
      older_writes = '0;
      for (int j = 0; j < s; j++) begin
        if (accept[j] && writes[j] && port_header[j][UOP_DST_LO +: TAG_W] == slot_src1[s]) begin
          older_writes[0] = 1'b1;
        end
        if (accept[j] && writes[j] && port_header[j][UOP_DST_LO +: TAG_W] == slot_src2[s]) begin
          older_writes[1] = 1'b1;
        end
      end
      slot_ready1[s] = !slot_src1_use[s] || (lookup_ready[2*s] && !older_writes[0]);
      slot_ready2[s] = !slot_src2_use[s] || (lookup_ready[2*s+1] && !older_writes[1]);
    end
  end

  // classify the reads
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic same_register;
      logic same_bank;
      same_register = slot_src1[s] == slot_src2[s];
      same_bank = slot_src1[s][7:6] == slot_src2[s][7:6];
      slot_pair[s] = slot_src1_use[s] && slot_src2_use[s] && same_bank && !same_register;
      slot_src2_read[s] = slot_src2_use[s] && !slot_pair[s] && !(slot_src1_use[s] && same_register);
    end
  end

  // clear the ready bits of new destinations
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      clear_valid[s] = accept[s] && writes[s];
      clear_tag[s] = port_header[s][UOP_DST_LO +: TAG_W];
    end
  end

  // steer payload writes to the lanes
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pl_wen[l] = 1'b0;
      pl_wdata[l] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        logic hit;
        hit = slot_take[s] && slot_lane[s] == 2'(l);
        pl_wen[l] = pl_wen[l] | hit;
        pl_wdata[l] = pl_wdata[l] | ({PAYLOAD_W{hit}} & port_payload[s]);
      end
    end
    pl_waddr = free_next;
    for (int s = 0; s < SLOTS; s++) begin
      slot_payload_index[s] = free_next[slot_lane[s]];
    end
  end

  // Keep the next free payload slot in a register so that the write address
  // leaves a flop. The following slot is searched among the free slots other
  // than free_next, from registers only, and taken when free_next is used. A
  // slot freed this cycle can be chosen from the next cycle on.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      free_after[l] = free_slots[l];
      free_after[l][free_next[l]] = 1'b0;
      free_update[l] = free_slots[l];
      if (pl_wen[l]) begin
        free_update[l][free_next[l]] = 1'b0;
      end
      if (free_valid[l]) begin
        free_update[l][free_index[l]] = 1'b1;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_free
    koshi_iq_prefix #(
      .WIDTH(RAM_WORDS)
    ) u_free_prefix (
      .bits(free_after[l]),
      .below(free_after_before[l])
    );
  end

  // encode the lowest free slot
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [RAM_WORDS-1:0] lowest;
      lowest = free_after[l] & ~free_after_before[l];
      free_first[l] = '0;
      for (int w = 0; w < RAM_WORDS; w++) begin
        free_first[l] = free_first[l] | ({RAM_ADDR_W{lowest[w]}} & RAM_ADDR_W'(w));
      end
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (core_rst) begin
      free_slots <= '1;
      free_next <= '0;
      error_credit <= 1'b0;
      error_lane <= 1'b0;
    end else begin
      free_slots <= free_update;
      for (int l = 0; l < LANES; l++) begin
        if (pl_wen[l]) begin
          free_next[l] <= free_first[l];
        end
      end
      error_credit <= |(port_valid & ~credit_ok);
      error_lane <= |lane_drop;
    end
  end

endmodule
