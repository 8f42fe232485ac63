// Event counters

module koshi_counters
  import koshi_pkg::*;
#(
  localparam int COUNTERS = 9
) (
  input  logic                     clk,
  input  logic                     core_rst,
  input  logic [COUNTERS-1:0]      write,
  input  logic [31:0]              wdata,
  input  logic [LANES-1:0]         ev_issue,
  input  logic [LANES-1:0]         ev_replay,
  input  logic [LANES-1:0]         ev_bank_conflict,
  input  logic [LANES-1:0]         ev_load_hold,
  input  logic [ERR_KINDS-1:0]     ev_error,
  output logic [COUNTERS-1:0][31:0] count
);

  logic [COUNTERS-1:0][2:0] increment;

  function automatic logic [2:0] ones(input logic [LANES-1:0] bits);
    ones = '0;
    for (int i = 0; i < LANES; i++)
      ones = ones + 3'(bits[i]);
  endfunction

  // Order follows the register map from CNT_CYCLES
  assign increment[0] = 3'd1;
  for (genvar lane = 0; lane < LANES; lane++) begin : g_issue
    assign increment[1 + lane] = 3'(ev_issue[lane]);
  end
  assign increment[5] = ones(ev_replay);
  assign increment[6] = ones(ev_bank_conflict);
  assign increment[7] = ones(ev_load_hold);
  assign increment[8] = ones(LANES'(ev_error));

  // Count, a write wins over the increment
  for (genvar k = 0; k < COUNTERS; k++) begin : g_count
    always_ff @(posedge clk) begin
      if (core_rst)
        count[k] <= '0;
      else if (write[k])
        count[k] <= wdata;
      else
        count[k] <= count[k] + 32'(increment[k]);
    end
  end

endmodule
