// Koshi execute lane

module koshi_ex_lane
  import koshi_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic op_valid,
  input  logic op_load,
  input  logic [RAM_ADDR_W-1:0] op_dst,
  input  logic op_dst_write,
  input  logic [TAG_W-1:0] op_src1,
  input  logic [TAG_W-1:0] op_src2,
  input  logic op_src1_use,
  input  logic op_src2_use,
  input  logic op_imm_use,
  input  logic op_pair,
  input  logic op_pair_first,
  input  logic [FUNC_W-1:0] op_func,
  input  logic [ROB_W-1:0] op_rob,
  input  logic [PL_IMM_W-1:0] op_imm,
  input  logic [BANKS-1:0][DATA_W-1:0] bank_data,
  input  logic [DATA_W-1:0] load_data,

  input  logic [LANES-1:0] next_valid,
  input  logic [LANES-1:0][RAM_ADDR_W-1:0] next_tag,
  input  logic [LANES-1:0] near_valid,
  input  logic [LANES-1:0][RAM_ADDR_W-1:0] near_tag,
  input  logic [LANES-1:0][DATA_W-1:0] near_data,
  input  logic [LANES-1:0] far_valid,
  input  logic [LANES-1:0][RAM_ADDR_W-1:0] far_tag,
  input  logic [LANES-1:0][DATA_W-1:0] far_data,

  output logic ex_write_valid,
  output logic ex_complete_valid,
  output logic [RAM_ADDR_W-1:0] ex_tag,
  output logic result_write_valid,
  output logic result_complete_valid,
  output logic [RAM_ADDR_W-1:0] result_tag,
  output logic [DATA_W-1:0] result_data,
  output logic [ROB_W-1:0] result_rob,
  output logic [STATUS_W-1:0] result_status,
  output logic writeback_valid,
  output logic [RAM_ADDR_W-1:0] writeback_tag,
  output logic [DATA_W-1:0] writeback_data
);

  logic load_move;
  logic alu_issue;
  logic pair_hold;
  logic [DATA_W-1:0] source1_word;
  logic [LANES-1:0] source1_take;
  logic [DATA_W-1:0] source2_word;
  logic [LANES-1:0] source2_take;
  logic [DATA_W-1:0] operand_a_next;
  logic [DATA_W-1:0] operand_b_next;
  logic [LANES-1:0] take_a_next;
  logic [LANES-1:0] take_b_next;

  logic decode_sum;
  logic decode_and;
  logic decode_or;
  logic decode_xor;
  logic decode_shift;
  logic decode_slt;
  logic decode_sltu;
  logic decode_invert;
  logic decode_left;
  logic decode_arith;
  logic decode_overflow;
  logic decode_undefined;

  logic [DATA_W-1:0] operand_a;
  logic [DATA_W-1:0] operand_b;
  logic [LANES-1:0] take_a;
  logic [LANES-1:0] take_b;
  logic keep_a;
  logic keep_b;
  logic ex_sum;
  logic ex_and;
  logic ex_or;
  logic ex_xor;
  logic ex_shift;
  logic ex_slt;
  logic ex_sltu;
  logic ex_invert;
  logic ex_left;
  logic ex_arith;
  logic ex_overflow;
  logic ex_undefined;
  logic [ROB_W-1:0] ex_rob;

  logic [DATA_W-1:0] alu_a;
  logic [DATA_W-1:0] alu_b;
  logic [DATA_W-1:0] alu_result;
  logic alu_overflow;

  assign load_move = op_valid & op_load;
  assign alu_issue = op_valid & ~op_load;
  assign pair_hold = op_valid & op_pair;

  // look up both sources
  // A same-bank pair parks its first word in A. The word is bypassed on the
  // way in and again in the pair's OP, which covers the windows where the
  // early read met a write of the same row.
  koshi_ex_bypass u_bypass_a (
    .source(op_src1),
    .bank_data(bank_data),
    .next_valid(next_valid),
    .next_tag(next_tag),
    .near_valid(near_valid),
    .near_tag(near_tag),
    .near_data(near_data),
    .far_valid(far_valid),
    .far_tag(far_tag),
    .far_data(far_data),
    .hold(pair_hold),
    .held_data(operand_a),
    .word(source1_word),
    .take(source1_take)
  );

  koshi_ex_bypass u_bypass_b (
    .source(op_src2),
    .bank_data(bank_data),
    .next_valid(next_valid),
    .next_tag(next_tag),
    .near_valid(near_valid),
    .near_tag(near_tag),
    .near_data(near_data),
    .far_valid(far_valid),
    .far_tag(far_tag),
    .far_data(far_data),
    .hold(1'b0),
    .held_data('0),
    .word(source2_word),
    .take(source2_take)
  );

  // select operand A
  always_comb begin
    if (op_src1_use || op_pair_first) begin
      operand_a_next = source1_word;
    end else begin
      operand_a_next = '0;
    end
  end

  // select operand B
  // A load moves its word through B, so that A is free for the first word
  // of a same-bank pair that is parked in the load's OP cycle.
  always_comb begin
    if (load_move) begin
      operand_b_next = load_data;
    end else if (op_imm_use) begin
      operand_b_next = {{(DATA_W-PL_IMM_W){op_imm[PL_IMM_W-1]}}, op_imm};
    end else if (op_src2_use) begin
      operand_b_next = source2_word;
    end else begin
      operand_b_next = '0;
    end
  end

  // pick result registers for the ALU input
  assign take_a_next = {LANES{alu_issue & op_src1_use}} & source1_take;
  assign take_b_next = {LANES{alu_issue & op_src2_use}} & source2_take;

  // decode function into one-hot selects
  // A load moves its word through the OR with A masked at the ALU input.
  always_comb begin
    decode_sum = (op_func == FN_ADD) | (op_func == FN_SUB);
    decode_and = op_func == FN_AND;
    decode_or = op_func == FN_OR;
    decode_xor = op_func == FN_XOR;
    decode_shift = (op_func == FN_SLL) | (op_func == FN_SRL) | (op_func == FN_SRA);
    decode_slt = op_func == FN_SLT;
    decode_sltu = op_func == FN_SLTU;
    decode_invert = (op_func == FN_SUB) | decode_slt | decode_sltu;
    decode_left = op_func == FN_SLL;
    decode_arith = op_func == FN_SRA;
    decode_overflow = decode_sum;
    decode_undefined = op_func > FN_SLTU;
    if (op_load) begin
      decode_sum = 1'b0;
      decode_and = 1'b0;
      decode_or = 1'b1;
      decode_xor = 1'b0;
      decode_shift = 1'b0;
      decode_slt = 1'b0;
      decode_sltu = 1'b0;
      decode_overflow = 1'b0;
      decode_undefined = 1'b0;
    end
  end

  // load EX valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      ex_write_valid <= 1'b0;
      ex_complete_valid <= 1'b0;
    end else begin
      ex_write_valid <= op_valid & (op_load | op_dst_write);
      ex_complete_valid <= alu_issue;
    end
  end

  // load EX operands
  always_ff @(posedge clk) begin
    if (alu_issue || op_pair_first) begin
      operand_a <= operand_a_next;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      operand_b <= operand_b_next;
    end
  end

  // load EX bypass selects
  always_ff @(posedge clk) begin
    take_a <= take_a_next;
    take_b <= take_b_next;
    keep_a <= ~|take_a_next & ~load_move;
    keep_b <= ~|take_b_next;
  end

  // load EX function and tags
  always_ff @(posedge clk) begin
    if (op_valid) begin
      ex_sum <= decode_sum;
      ex_and <= decode_and;
      ex_or <= decode_or;
      ex_xor <= decode_xor;
      ex_shift <= decode_shift;
      ex_slt <= decode_slt;
      ex_sltu <= decode_sltu;
      ex_invert <= decode_invert;
      ex_left <= decode_left;
      ex_arith <= decode_arith;
      ex_overflow <= decode_overflow;
      ex_undefined <= decode_undefined;
      ex_tag <= op_dst;
      ex_rob <= op_rob;
    end
  end

  // bypass at the ALU input
  always_comb begin
    alu_a = {DATA_W{keep_a}} & operand_a;
    alu_b = {DATA_W{keep_b}} & operand_b;
    for (int k = 0; k < LANES; k++) begin
      alu_a = alu_a | ({DATA_W{take_a[k]}} & near_data[k]);
      alu_b = alu_b | ({DATA_W{take_b[k]}} & near_data[k]);
    end
  end

  koshi_alu u_alu (
    .operand_a(alu_a),
    .operand_b(alu_b),
    .sel_sum(ex_sum),
    .sel_and(ex_and),
    .sel_or(ex_or),
    .sel_xor(ex_xor),
    .sel_shift(ex_shift),
    .sel_slt(ex_slt),
    .sel_sltu(ex_sltu),
    .invert(ex_invert),
    .shift_left(ex_left),
    .shift_arith(ex_arith),
    .check_overflow(ex_overflow),
    .result(alu_result),
    .overflow(alu_overflow)
  );

  // load result register
  always_ff @(posedge clk) begin
    if (rst) begin
      result_write_valid <= 1'b0;
      result_complete_valid <= 1'b0;
    end else begin
      result_write_valid <= ex_write_valid;
      result_complete_valid <= ex_complete_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ex_write_valid) begin
      result_tag <= ex_tag;
      result_data <= alu_result;
    end
  end

  always_ff @(posedge clk) begin
    if (ex_complete_valid) begin
      result_rob <= ex_rob;
      result_status[ST_OVERFLOW] <= alu_overflow;
      result_status[ST_UNDEFINED] <= ex_undefined;
    end
  end

  // hold result one more cycle for the bypass
  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= result_write_valid;
    end
  end

  // Copy without an enable, since the result register changes only when loaded.
  always_ff @(posedge clk) begin
    writeback_tag <= result_tag;
    writeback_data <= result_data;
  end

endmodule
