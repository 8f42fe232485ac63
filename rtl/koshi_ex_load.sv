// Koshi load data pipe

module koshi_ex_load
  import koshi_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [1:0] ld_valid,
  input  logic [2*TAG_W-1:0] ld_tag,
  input  logic [2*DATA_W-1:0] ld_data,
  output logic [LANES-1:0][DATA_W-1:0] lane_data,
  output logic busy
);

  localparam int PORTS = 2;
  localparam int LANE_W = TAG_W - RAM_ADDR_W;

  logic [PORTS-1:0] port_valid;
  logic [PORTS-1:0][LANE_W-1:0] port_lane;
  logic [PORTS-1:0][DATA_W-1:0] port_data;
  logic clash;

  logic [PORTS-1:0] stage2_valid;
  logic [PORTS-1:0][DATA_W-1:0] stage2_data;
  logic [LANE_W-1:0] stage2_second_lane;

  logic [PORTS-1:0] stage3_valid;
  logic [PORTS-1:0][DATA_W-1:0] stage3_data;
  logic [LANE_W-1:0] stage3_second_lane;

  // capture load ports
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= '0;
    end else begin
      port_valid <= ld_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      port_lane[p] <= ld_tag[TAG_W*p+RAM_ADDR_W +: LANE_W];
    end
    port_data <= ld_data;
  end

  // drop port 1 on a bank clash
  assign clash = port_valid[0] & port_valid[1] & (port_lane[0] == port_lane[1]);

  // advance to the RF stage
  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= '0;
      stage3_valid <= '0;
    end else begin
      stage2_valid[0] <= port_valid[0];
      stage2_valid[1] <= port_valid[1] & ~clash;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (port_valid[p]) begin
        stage2_data[p] <= port_data[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid[1]) begin
      stage2_second_lane <= port_lane[1];
    end
  end

  // advance to the OP stage
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (stage2_valid[p]) begin
        stage3_data[p] <= stage2_data[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid[1]) begin
      stage3_second_lane <= stage2_second_lane;
    end
  end

  // steer to the lane of the tag's bank
  // The load's tag reaches the lane with the OP fields, so only the data and
  // the lane of port 1 travel here.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (stage3_valid[1] && stage3_second_lane == LANE_W'(lane)) begin
        lane_data[lane] = stage3_data[1];
      end else begin
        lane_data[lane] = stage3_data[0];
      end
    end
  end

  assign busy = |port_valid | |stage2_valid | |stage3_valid;

endmodule
