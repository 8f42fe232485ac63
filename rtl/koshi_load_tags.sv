// Load return tags

module koshi_load_tags
  import koshi_pkg::*;
(
  input  logic clk_ctrl,
  input  logic core_rst,
  input  logic [1:0] ld_valid,
  input  logic [2*TAG_W-1:0] ld_tag,

  // wakeup and lane hold, one cycle after the port
  output logic [1:0] load_valid,
  output logic [1:0][TAG_W-1:0] load_tag,
  output logic [LANES-1:0] load_hold,

  // RF stage of the load
  output logic [LANES-1:0] load_rf_valid,
  output logic [LANES-1:0][5:0] load_rf_tag,
  output logic load_busy,

  // events, one cycle late
  output logic [LANES-1:0] ev_load_hold,
  output logic error_load
);

  logic [1:0] port_valid;
  logic [1:0][TAG_W-1:0] port_tag;
  logic bank_clash;

  // capture the port
  always_ff @(posedge clk_ctrl) begin
    if (core_rst) begin
      port_valid <= '0;
    end else begin
      port_valid <= ld_valid;
    end
  end

  always_ff @(posedge clk_ctrl) begin
    port_tag <= ld_tag;
  end

  // drop port 1 when both return to one bank
  assign bank_clash = port_valid[0] && port_valid[1] && port_tag[0][7:6] == port_tag[1][7:6];
  assign load_valid = {port_valid[1] && !bank_clash, port_valid[0]};
  assign load_tag = port_tag;

  // Hold the lane of each load. A dropped port 1 load shares its bank with
  // port 0, so the hold leaves out the clash check.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      load_hold[l] = (port_valid[0] && port_tag[0][7:6] == 2'(l)) || (port_valid[1] && port_tag[1][7:6] == 2'(l));
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (core_rst) begin
      load_rf_valid <= '0;
      ev_load_hold <= '0;
      error_load <= 1'b0;
    end else begin
      load_rf_valid <= load_hold;
      ev_load_hold <= load_hold;
      error_load <= bank_clash;
    end
  end

  always_ff @(posedge clk_ctrl) begin
    for (int l = 0; l < LANES; l++) begin
      load_rf_tag[l] <= (load_valid[0] && port_tag[0][7:6] == 2'(l)) ? port_tag[0][5:0] : port_tag[1][5:0];
    end
  end

  assign load_busy = (|port_valid) || (|load_rf_valid);

endmodule
