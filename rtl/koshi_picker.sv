// Lane picker

module koshi_picker #(
  parameter int DEPTH = 32,
  parameter int TAG_WIDTH = 7,
  parameter int FIELD_WIDTH = 28
) (
  input  logic [DEPTH-1:0] request,
  input  logic [DEPTH-1:0][TAG_WIDTH-1:0] tag_data,
  input  logic [DEPTH-1:0][FIELD_WIDTH-1:0] field_data,
  output logic found,
  output logic [TAG_WIDTH-1:0] tag_result,
  output logic [FIELD_WIDTH-1:0] field_result,
  output logic [DEPTH-1:0] grant
);

  logic [DEPTH-1:0][FIELD_WIDTH:0] field_leaf;
  logic [FIELD_WIDTH:0] field_root;
  logic [DEPTH-1:0] request_below;

  // Carry the broadcast tag through its own tree, so that the node selects
  // of the wakeup loop drive only the tag muxes.
  koshi_iq_tree #(
    .LEAVES(DEPTH),
    .WIDTH(TAG_WIDTH)
  ) u_tag_tree (
    .request(request),
    .data(tag_data),
    .result(tag_result)
  );

  // carry the RF fields and the request itself
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      field_leaf[i] = {request[i], field_data[i]};
    end
  end

  koshi_iq_tree #(
    .LEAVES(DEPTH),
    .WIDTH(FIELD_WIDTH + 1)
  ) u_field_tree (
    .request(request),
    .data(field_leaf),
    .result(field_root)
  );

  assign found = field_root[FIELD_WIDTH];
  assign field_result = field_root[FIELD_WIDTH-1:0];

  // mark the oldest request in place
  koshi_iq_prefix #(
    .WIDTH(DEPTH)
  ) u_prefix (
    .bits(request),
    .below(request_below)
  );

  assign grant = request & ~request_below;

endmodule
