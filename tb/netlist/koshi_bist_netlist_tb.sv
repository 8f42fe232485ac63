// Memory BIST bench on the netlist

`timescale 1ns/1ps

module koshi_bist_netlist_tb;

  import koshi_pkg::*;
  import koshi_bist_model_pkg::*;

  localparam bit [63:0] FAULT_FREE_SIGNATURE = 64'h6F0B_529B_15D0_A6ED;

  logic clk;
  logic reg_clk;
  logic test_clk;
  logic rst_n;
  logic reg_rst_n;
  logic [15:0] scan_out;
  logic [2:0] disp_credit;
  logic [3:0] res_valid;
  logic [31:0] res_tag;
  logic [255:0] res_data;
  logic [3:0] cmp_valid;
  logic [31:0] cmp_rob;
  logic [7:0] cmp_status;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  longint cycle;
  real clk_period;
  real clk_start;

  koshi_iex dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .test_clk(test_clk),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .disp_valid(4'd0),
    .disp_uop(384'd0),
    .disp_credit(disp_credit),
    .ld_valid(2'd0),
    .ld_tag(16'd0),
    .ld_data(128'd0),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_data(res_data),
    .cmp_valid(cmp_valid),
    .cmp_rob(cmp_rob),
    .cmp_status(cmp_status),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  koshi_tb_regport u_host (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .cycle(cycle),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  koshi_bist_model bist;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.111;
    if (!$value$plusargs("clk_start_ns=%f", clk_start)) clk_start = 0.2;
    clk = 1'b0;
    #(clk_start);
    forever begin
      #(clk_period / 2.0) clk = 1'b1;
      #(clk_period - clk_period / 2.0) clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #1.37;
    forever #5.0 reg_clk = ~reg_clk;
  end

  initial begin
    test_clk = 1'b0;
    #0.9;
    forever #1.25 test_clk = ~test_clk;
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    #200000;
    $display("BENCH FAIL watchdog after 200000 ns");
    $error("watchdog");
    $finish;
  end

  task automatic stop(string text);
    $display("BENCH FAIL %s", text);
    $error("%s", text);
    $finish;
  endtask

  task automatic access(bit write, bit [15:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    bit ok;
    u_host.access(write, addr, wdata, 0, rdata, ok);
    if (!ok || u_host.errors > 0) stop($sformatf("register access to %h failed: %s", addr, u_host.first_error));
  endtask

  task automatic write_register(bit [15:0] addr, bit [31:0] wdata);
    bit [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic read_register(bit [15:0] addr, output bit [31:0] rdata);
    access(1'b0, addr, 32'd0, rdata);
  endtask

  initial begin
    bit [31:0] value;
    bit [31:0] low;
    bit [31:0] high;
    bit [63:0] signature;
    bit [63:0] expected;
    bit expected_fail;
    longint start_cycle;
    int polls;

    bist = new();
    expected = bist.signature(expected_fail);
    $display("bist bench: model signature %h, fail %0d", expected, expected_fail);
    if (expected != FAULT_FREE_SIGNATURE || expected_fail) stop("the model does not give the fault-free signature");

    // power up with both resets
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (5) @(posedge reg_clk);
    #0.1;
    reg_rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    $display("bist bench: out of reset at cycle %0d", cycle);

    // reach idle: no credit outstanding after a core reset
    read_register(RA_CONFIG, value);
    $display("bist bench: CONFIG %h", value);
    write_register(RA_ENTRY_LIMIT, 32'd0);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    read_register(RA_STATUS, value);
    if (value !== 32'd1) stop($sformatf("STATUS %h before BIST, expected idle", value));

    // run
    write_register(RA_BIST_CONTROL, 32'd1);
    start_cycle = u_host.ack_cycle;
    $display("bist bench: start acknowledged at cycle %0d", start_cycle);
    polls = 0;
    forever begin
      read_register(RA_BIST_STATUS, value);
      if (value[BS_DONE]) break;
      polls++;
      if (polls > 400) stop("BIST did not finish");
    end
    $display("bist bench: done seen at cycle %0d, BIST_STATUS %h", cycle, value);
    read_register(RA_BIST_SIGNATURE_LO, low);
    read_register(RA_BIST_SIGNATURE_HI, high);
    signature = {high, low};

    // judge
    $display("FIGURE bist_status %h", value);
    $display("FIGURE bist_signature %h", signature);
    if (value[BS_FAIL]) stop($sformatf("BIST fail flag set, BIST_STATUS %h", value));
    if (value !== 32'h2) stop($sformatf("BIST_STATUS %h at the end, expected 2 (done)", value));
    if (signature !== expected) stop($sformatf("BIST signature %h, model %h", signature, expected));
    $display("BENCH PASS");
    $finish;
  end

endmodule
