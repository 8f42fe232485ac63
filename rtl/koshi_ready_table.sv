// Register ready table

module koshi_ready_table
  import koshi_pkg::*;
(
  input  logic clk_ctrl,
  input  logic core_rst,

  // IN lookups
  input  logic [7:0][TAG_W-1:0] lookup_tag,
  output logic [7:0] lookup_ready,

  // wakeups
  input  logic [LANES-1:0] broadcast_valid,
  input  logic [LANES-1:0][5:0] broadcast_tag,
  input  logic [1:0] load_valid,
  input  logic [1:0][TAG_W-1:0] load_tag,

  // kills and new destinations
  input  logic [LANES-1:0] kill_valid,
  input  logic [LANES-1:0][5:0] kill_tag,
  input  logic [3:0] clear_valid,
  input  logic [3:0][TAG_W-1:0] clear_tag
);

  localparam int REGS = 1 << TAG_W;

  logic [REGS-1:0] ready;
  logic [REGS-1:0] ready_next;

  // read before this cycle's updates
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      lookup_ready[k] = ready[lookup_tag[k]];
    end
  end

  // kills and new destinations override wakeups
  always_comb begin
    for (int t = 0; t < REGS; t++) begin
      logic [TAG_W-1:0] tag;
      logic set;
      logic clear;
      tag = TAG_W'(t);
      set = (broadcast_valid[tag[7:6]] && broadcast_tag[tag[7:6]] == tag[5:0])
            || (load_valid[0] && load_tag[0] == tag)
            || (load_valid[1] && load_tag[1] == tag);
      clear = kill_valid[tag[7:6]] && kill_tag[tag[7:6]] == tag[5:0];
      for (int s = 0; s < 4; s++) begin
        clear = clear || (clear_valid[s] && clear_tag[s] == tag);
      end
      ready_next[t] = (ready[t] || set) && !clear;
    end
  end

  // every register counts as ready after reset
  always_ff @(posedge clk_ctrl) begin
    if (core_rst) begin
      ready <= '1;
    end else begin
      ready <= ready_next;
    end
  end

endmodule
