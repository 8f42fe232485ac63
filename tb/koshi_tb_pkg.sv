// Testbench types

package koshi_tb_pkg;

  import koshi_pkg::*;

  // Micro-op as the bench builds it
  typedef struct {
    bit valid;
    bit [7:0] dst;
    bit [7:0] src1;
    bit [7:0] src2;
    bit src1_use;
    bit src2_use;
    bit dst_write;
    bit load;
    bit imm_use;
    bit [2:0] header_spare;
    bit [5:0] func;
    bit [1:0] payload_spare_low;
    bit [7:0] rob;
    bit [15:0] payload_spare_high;
    bit [31:0] imm;
    int latency;
    int load_delay;
    bit [63:0] load_data;
    bit drop;
  } uop_t;

  // Load return as the bench drives it
  typedef struct {
    longint cycle;
    int port;
    bit [7:0] tag;
    bit [63:0] data;
    bit drop;
  } load_t;

  function automatic uop_t empty_uop();
    uop_t u;
    u.valid = 1'b0;
    u.dst = 8'd0;
    u.src1 = 8'd0;
    u.src2 = 8'd0;
    u.src1_use = 1'b0;
    u.src2_use = 1'b0;
    u.dst_write = 1'b0;
    u.load = 1'b0;
    u.imm_use = 1'b0;
    u.header_spare = 3'd0;
    u.func = 6'd0;
    u.payload_spare_low = 2'd0;
    u.rob = 8'd0;
    u.payload_spare_high = 16'd0;
    u.imm = 32'd0;
    u.latency = 0;
    u.load_delay = 0;
    u.load_data = 64'd0;
    u.drop = 1'b0;
    return u;
  endfunction

  // Pack into the 96-bit port format
  function automatic bit [UOP_W-1:0] pack(uop_t u);
    bit [UOP_W-1:0] w;
    w = '0;
    w[UOP_DST_LO +: 8] = u.dst;
    w[UOP_SRC1_LO +: 8] = u.src1;
    w[UOP_SRC2_LO +: 8] = u.src2;
    w[UOP_SRC1_USE] = u.src1_use;
    w[UOP_SRC2_USE] = u.src2_use;
    w[UOP_DST_WRITE] = u.dst_write;
    w[UOP_LOAD] = u.load;
    w[UOP_IMM_USE] = u.imm_use;
    w[31:29] = u.header_spare;
    w[UOP_PAYLOAD_LO + PL_FUNC_LO +: FUNC_W] = u.func;
    w[UOP_PAYLOAD_LO + 6 +: 2] = u.payload_spare_low;
    w[UOP_PAYLOAD_LO + PL_ROB_LO +: ROB_W] = u.rob;
    w[UOP_PAYLOAD_LO + 16 +: 16] = u.payload_spare_high;
    w[UOP_PAYLOAD_LO + PL_IMM_LO +: PL_IMM_W] = u.imm;
    return w;
  endfunction

  function automatic bit reads_src2(uop_t u);
    return u.src2_use && !u.imm_use;
  endfunction

  // Same-bank pair
  function automatic bit is_pair(uop_t u);
    return u.src1_use && reads_src2(u) && u.src1 != u.src2 && u.src1[7:6] == u.src2[7:6];
  endfunction

  function automatic string describe(uop_t u);
    string s;
    $sformat(s, "rob %0d dst %0d src1 %0d/%0d src2 %0d/%0d imm %0d/%h func %0d write %0d load %0d",
             u.rob, u.dst, u.src1, u.src1_use, u.src2, u.src2_use, u.imm_use, u.imm, u.func, u.dst_write, u.load);
    return s;
  endfunction

endpackage
