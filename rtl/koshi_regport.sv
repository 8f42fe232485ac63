// Register port crossing

module koshi_regport (
  input  logic        reg_gclk,
  input  logic        reg_rst,
  input  logic        clk,
  input  logic        core_rst,
  input  logic        reg_rst_core,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        request;
  logic        request_core;
  logic        done;
  logic [31:0] read_hold;
  logic        ack_reg;

  // Capture the port
  always_ff @(posedge reg_gclk) begin
    if (reg_rst)
      request <= 1'b0;
    else
      request <= reg_req;
  end

  // The host holds these while reg_req is high, so the core side reads them
  // only while the synchronized request is high.
  always_ff @(posedge reg_gclk) begin
    access_write <= reg_write;
    access_addr <= reg_addr;
    access_wdata <= reg_wdata;
  end

  // Bring the request into the core domain
  koshi_sync u_request_sync (
    .clk(clk),
    .rst(reg_rst_core),
    .d(request),
    .q(request_core)
  );

  // Perform once per request
  // The handshake is kept through a core reset, so a request that arrives
  // during it waits and one already performed completes normally.
  assign access = request_core & !done & !core_rst & !reg_rst_core;

  always_ff @(posedge clk) begin
    if (reg_rst_core)
      done <= 1'b0;
    else if (!request_core)
      done <= 1'b0;
    else if (access)
      done <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (access)
      read_hold <= access_rdata;
  end

  // Return the acknowledge
  koshi_sync u_ack_sync (
    .clk(reg_gclk),
    .rst(reg_rst),
    .d(done),
    .q(ack_reg)
  );

  // read_hold is stable while ack_reg is high
  always_ff @(posedge reg_gclk) begin
    if (reg_rst) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= ack_reg;
      if (ack_reg)
        reg_rdata <= read_hold;
    end
  end

endmodule
