// Koshi operand bypass

module koshi_ex_bypass
  import koshi_pkg::*;
(
  input  logic [TAG_W-1:0] source,
  input  logic [BANKS-1:0][DATA_W-1:0] bank_data,
  input  logic [LANES-1:0] next_valid,
  input  logic [LANES-1:0][RAM_ADDR_W-1:0] next_tag,
  input  logic [LANES-1:0] near_valid,
  input  logic [LANES-1:0][RAM_ADDR_W-1:0] near_tag,
  input  logic [LANES-1:0][DATA_W-1:0] near_data,
  input  logic [LANES-1:0] far_valid,
  input  logic [LANES-1:0][RAM_ADDR_W-1:0] far_tag,
  input  logic [LANES-1:0][DATA_W-1:0] far_data,
  input  logic hold,
  input  logic [DATA_W-1:0] held_data,
  output logic [DATA_W-1:0] word,
  output logic [LANES-1:0] take
);

  logic [LANES-1:0] lane_match;
  logic [LANES-1:0] near_hit;
  logic [LANES-1:0] far_hit;
  logic hit;
  logic bank_pick;

  // compare with the producing lane
  // Bank b is written only by lane b, so the tag's bank names the one lane
  // whose registers can hold it and only the address bits are compared.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_match[k] = source[TAG_W-1:RAM_ADDR_W] == (TAG_W-RAM_ADDR_W)'(k);
      near_hit[k] = lane_match[k] & near_valid[k] & (near_tag[k] == source[RAM_ADDR_W-1:0]);
      far_hit[k] = lane_match[k] & far_valid[k] & (far_tag[k] == source[RAM_ADDR_W-1:0]);
      take[k] = lane_match[k] & next_valid[k] & (next_tag[k] == source[RAM_ADDR_W-1:0]);
    end
  end

  assign hit = |near_hit | |far_hit;
  assign bank_pick = ~hit & ~hold;

  // select newest copy, else held or bank word
  always_comb begin
    word = {DATA_W{~hit & hold}} & held_data;
    for (int k = 0; k < LANES; k++) begin
      word = word | ({DATA_W{near_hit[k]}} & near_data[k]);
      word = word | ({DATA_W{far_hit[k] & ~near_hit[k]}} & far_data[k]);
      word = word | ({DATA_W{lane_match[k] & bank_pick}} & bank_data[k]);
    end
  end

endmodule
