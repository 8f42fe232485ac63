// Queue select tree

module koshi_iq_tree #(
  parameter int LEAVES = 32,
  parameter int WIDTH = 8
) (
  input  logic [LEAVES-1:0] request,
  input  logic [LEAVES-1:0][WIDTH-1:0] data,
  output logic [WIDTH-1:0] result
);

  localparam int LEVELS = $clog2(LEAVES);
  localparam int SPAN = 1 << LEVELS;

  // heap order: root 1, children 2n and 2n+1, leaves from SPAN
  logic [2*SPAN-1:1] node_valid;
  logic [WIDTH-1:0] node_data [2*SPAN-1:1];

  always_comb begin
    for (int i = 0; i < SPAN; i++) begin
      if (i < LEAVES) begin
        node_valid[SPAN+i] = request[i];
        node_data[SPAN+i] = data[i];
      end else begin
        node_valid[SPAN+i] = 1'b0;
        node_data[SPAN+i] = '0;
      end
    end

    // prefer the lower position at every node
    for (int n = SPAN - 1; n >= 1; n--) begin
      node_valid[n] = node_valid[2*n] | node_valid[2*n+1];
      node_data[n] = node_valid[2*n] ? node_data[2*n] : node_data[2*n+1];
    end
  end

  assign result = node_data[1];

endmodule
