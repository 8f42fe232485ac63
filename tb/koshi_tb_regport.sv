// Register port host

module koshi_tb_regport (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  longint      cycle,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  longint request_cycle;
  longint ack_cycle;
  longint release_cycle;
  longint done_cycle;
  int timeout_cycles;
  int errors;
  string first_error;
  bit busy;
  bit aborted;
  bit hold_in_reset;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'd0;
    reg_wdata = 32'd0;
    request_cycle = 0;
    ack_cycle = 0;
    release_cycle = 0;
    done_cycle = 0;
    timeout_cycles = 400;
    errors = 0;
    first_error = "";
    busy = 1'b0;
    aborted = 1'b0;
    hold_in_reset = 1'b0;
  end

  function automatic void error(string text);
    errors++;
    if (first_error == "") first_error = text;
    $display("ERROR %s", text);
  endfunction

  // Drop the request at once when the port reset asserts, unless a test holds it through the reset
  always @(negedge reg_rst_n) begin
    if (busy) aborted = 1'b1;
    if (!hold_in_reset) reg_req = 1'b0;
  end

  // Run one four-phase transfer, starting after idle reg_clk cycles
  task automatic access(input bit write, input bit [15:0] addr, input bit [31:0] wdata, input int idle,
                        output bit [31:0] rdata, output bit ok);
    int waited;
    ok = 1'b0;
    rdata = 32'd0;
    aborted = 1'b0;
    busy = 1'b1;
    repeat (idle) @(negedge reg_clk);
    if (!reg_rst_n) begin
      busy = 1'b0;
      return;
    end

    // raise the request
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    request_cycle = cycle;

    // wait for the acknowledge
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (aborted) break;
      if (reg_ack === 1'b1) break;
      if (reg_ack !== 1'b0) error($sformatf("reg_ack %b while waiting, address %h", reg_ack, addr));
      waited++;
      if (waited > timeout_cycles) begin
        error($sformatf("no reg_ack for address %h within %0d reg_clk cycles", addr, timeout_cycles));
        reg_req = 1'b0;
        busy = 1'b0;
        return;
      end
    end
    if (aborted) begin
      busy = 1'b0;
      return;
    end
    ack_cycle = cycle;
    rdata = reg_rdata;
    if (!write && $isunknown(reg_rdata)) error($sformatf("reg_rdata %h unknown, address %h", reg_rdata, addr));

    // release and scramble the held fields
    reg_req = 1'b0;
    release_cycle = cycle;
    reg_write = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (aborted) break;
      if (reg_ack === 1'b0) break;
      if (reg_ack !== 1'b1) error($sformatf("reg_ack %b while releasing, address %h", reg_ack, addr));
      waited++;
      if (waited > timeout_cycles) begin
        error($sformatf("reg_ack for address %h stays high", addr));
        busy = 1'b0;
        return;
      end
    end
    done_cycle = cycle;
    busy = 1'b0;
    ok = !aborted;
  endtask

  // Raise a request and leave it, for transfers cut by a reset
  task automatic raise(input bit write, input bit [15:0] addr, input bit [31:0] wdata);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    request_cycle = cycle;
  endtask

  task automatic lower();
    reg_req = 1'b0;
  endtask

endmodule
