// Dispatch credits

module koshi_credits
  import koshi_pkg::*;
(
  input  logic clk_ctrl,
  input  logic core_rst,
  input  logic [7:0] entry_limit,
  input  logic bist_active,
  input  logic [2:0] credit_consumed,
  input  logic [2:0] credit_released,
  input  logic [LANES-1:0] confirm,
  output logic [2:0] disp_credit,
  output logic [3:0] credit_above,
  output logic credit_idle
);

  logic [7:0] outstanding;
  logic [7:0] credit_held;
  logic [7:0] held_next;
  logic [2:0] credit_last;
  logic [3:0] released;
  logic [7:0] remaining;
  logic [8:0] room;
  logic [2:0] send;

  // grant up to seven credits within the limit
  always_comb begin
    released = 4'(credit_released) + 4'(confirm[0]) + 4'(confirm[1]) + 4'(confirm[2]) + 4'(confirm[3]);
    remaining = outstanding - 8'(released);
    room = {1'b0, entry_limit} - {1'b0, remaining};
    if (bist_active || room[8] || room == '0) begin
      send = '0;
    end else if (room > 9'd7) begin
      send = 3'd7;
    end else begin
      send = room[2:0];
    end
  end

  // Rename may use a credit from the cycle after it is seen on the port, so
  // the held count takes each grant one cycle after it is driven.
  always_ff @(posedge clk_ctrl) begin
    if (core_rst) begin
      disp_credit <= '0;
      credit_last <= '0;
      outstanding <= '0;
      credit_held <= '0;
    end else begin
      disp_credit <= send;
      credit_last <= disp_credit;
      outstanding <= remaining + 8'(send);
      credit_held <= held_next;
    end
  end

  // compare the held count ahead of its use at IN
  always_comb begin
    held_next = credit_held + 8'(credit_last) - 8'(credit_consumed);
  end

  always_ff @(posedge clk_ctrl) begin
    if (core_rst) begin
      credit_above <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        credit_above[k] <= held_next > 8'(k);
      end
    end
  end

  // Idle also needs no grant this cycle, or a BIST start taken in the first
  // cycle after a core reset would meet the grant of that cycle.
  assign credit_idle = outstanding == '0 && send == '0;

endmodule
