// Queue prefix OR

module koshi_iq_prefix #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] below
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] stage [LEVELS+1];

  // merge blocks of doubling size, log levels deep
  always_comb begin
    stage[0] = bits;
    for (int level = 1; level <= LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> (level - 1)) & 1) == 1) begin
          stage[level][i] = stage[level-1][i] | stage[level-1][((i >> (level - 1)) << (level - 1)) - 1];
        end else begin
          stage[level][i] = stage[level-1][i];
        end
      end
    end
  end

  // exclude the own position
  assign below = {stage[LEVELS][WIDTH-2:0], 1'b0};

endmodule
