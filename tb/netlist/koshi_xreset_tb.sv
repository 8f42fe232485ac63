// Four-state reset bench

`timescale 1ns/1ps

module koshi_xreset_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real REG_PERIOD = 10.0;
  localparam real TEST_PERIOD = 2.5;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int PORT_RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 200;
  localparam int SHIFT_EDGES = 16;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  logic clk;
  logic reg_clk;
  logic test_clk;
  logic clocks_on;
  logic test_clocks_on;
  logic rst_n;
  logic reg_rst_n;
  logic test_mode;
  logic scan_en;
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
  longint reg_cycle;
  string test_name;
  int errors;
  int checks;

  koshi_iex dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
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

  // Group, macro and register-port gate outputs
  logic [3:0] group_clock;
  logic macro_clock;
  logic port_clock;
  assign group_clock = {dut.\u_clock.g_group[3].u_gate.u_icg .GCLK, dut.\u_clock.g_group[2].u_gate.u_icg .GCLK,
                        dut.\u_clock.g_group[1].u_gate.u_icg .GCLK, dut.\u_clock.g_group[0].u_gate.u_icg .GCLK};
  assign macro_clock = dut.\u_clock.u_macro_gate.u_icg .GCLK;
  assign port_clock = dut.\u_clock.u_reg_gate.u_icg .GCLK;

  // The clocks start low and run only while enabled
  initial begin
    clk = 1'b0;
    wait (clocks_on === 1'b1);
    forever begin
      #(CLK_PERIOD / 2.0) clk = 1'b1;
      #(CLK_PERIOD / 2.0) clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    wait (clocks_on === 1'b1);
    #0.37;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  initial begin
    test_clk = 1'b0;
    wait (test_clocks_on === 1'b1);
    forever #(TEST_PERIOD / 2.0) test_clk = ~test_clk;
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;
  initial reg_cycle = 0;
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  initial begin
    #20000;
    $display("BENCH FAIL watchdog after 20000 ns");
    $error("watchdog");
    $finish;
  end

  task automatic error(string text);
    errors++;
    if (errors <= 20) $display("ERROR %s", text);
  endtask

  // Both resets at their minimum lengths, from an unknown start
  task automatic test_reset();
    longint core_from;
    longint port_from;
    longint out_of_reset;
    longint port_out_of_reset;
    bit [31:0] value;
    bit ok;
    longint scan_unknown_from [16];
    int scan_unknown [16];

    for (int c = 0; c < 16; c++) begin
      scan_unknown_from[c] = -1;
      scan_unknown[c] = 0;
    end
    test_mode = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    clocks_on = 1'b1;
    test_clocks_on = 1'b1;

    // hold each reset for its minimum number of edges of its own clock
    // The watchers start at once, so that the cycles inside the resets count too.
    out_of_reset = NEVER;
    port_out_of_reset = NEVER;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #0.05;
        rst_n = 1'b1;
        out_of_reset = cycle + 2;
        $display("xreset bench: rst_n released after %0d clk edges, first cycle out of reset %0d",
                 CORE_RESET_CYCLES, out_of_reset);
      end
      begin
        repeat (PORT_RESET_CYCLES) @(posedge reg_clk);
        #0.05;
        reg_rst_n = 1'b1;
        port_out_of_reset = reg_cycle + 2;
        $display("xreset bench: reg_rst_n released after %0d reg_clk edges, first cycle out of reset %0d",
                 PORT_RESET_CYCLES, port_out_of_reset);
      end

      // watch the clk outputs from the cycle in which the core reset forces them
      begin
        core_from = 3;
        while (cycle <= out_of_reset + WATCH_CYCLES) begin
          @(negedge clk);
          if (cycle < core_from) continue;
          checks += 3;
          if ($isunknown(disp_credit)) error($sformatf("cycle %0d: disp_credit %b", cycle, disp_credit));
          if ($isunknown(res_valid)) error($sformatf("cycle %0d: res_valid %b", cycle, res_valid));
          if ($isunknown(cmp_valid)) error($sformatf("cycle %0d: cmp_valid %b", cycle, cmp_valid));
          if (cycle < out_of_reset) continue;
          for (int c = 0; c < 16; c++) begin
            checks++;
            if ($isunknown(scan_out[c])) begin
              if (scan_unknown_from[c] < 0) scan_unknown_from[c] = cycle;
              scan_unknown[c]++;
              error($sformatf("cycle %0d: scan_out[%0d] %b in func", cycle, c, scan_out[c]));
            end
          end
        end
        for (int c = 0; c < 16; c++)
          if (scan_unknown[c] > 0)
            $display("xreset bench: scan_out[%0d] unknown in %0d cycles, first in cycle %0d", c, scan_unknown[c],
                     scan_unknown_from[c]);
        $display("xreset bench: clk outputs watched in cycles %0d to %0d, scan_out from %0d", core_from,
                 out_of_reset + WATCH_CYCLES, out_of_reset);
      end

      // watch reg_ack from the cycle in which the port reset forces it
      begin
        port_from = 3;
        while (reg_cycle <= port_out_of_reset + 16) begin
          @(negedge reg_clk);
          if (reg_cycle < port_from) continue;
          checks++;
          if ($isunknown(reg_ack)) error($sformatf("reg_clk cycle %0d: reg_ack %b", reg_cycle, reg_ack));
        end
        $display("xreset bench: reg_ack watched in reg_clk cycles %0d to %0d", port_from, port_out_of_reset + 16);

        // read CONFIG once the port is out of reset
        u_host.access(1'b0, 16'h0000, 32'd0, 0, value, ok);
        if (!ok || u_host.errors > 0) error($sformatf("CONFIG read failed: %s", u_host.first_error));
        else $display("xreset bench: CONFIG reads %h", value);
      end
    join
  endtask

  // Shift entry: the phase counter starts unknown
  task automatic test_shift_entry();
    test_mode = 1'b1;
    scan_en = 1'b0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    clocks_on = 1'b0;
    test_clocks_on = 1'b1;

    // one test-clock edge out of shift
    @(posedge test_clk);
    #0.2;
    $display("xreset bench: after one edge with scan_en low, group clocks %b", group_clock);
    @(negedge test_clk);
    #0.2;
    checks++;
    if ($isunknown({group_clock, macro_clock, port_clock}))
      error($sformatf("group clocks %b, macro %b, port %b after one edge with scan_en low", group_clock,
                      macro_clock, port_clock));
    scan_en = 1'b1;

    // exactly group e mod 4 pulses on shift edge e
    for (int e = 0; e < SHIFT_EDGES; e++) begin
      @(posedge test_clk);
      #0.2;
      checks++;
      if ($isunknown({group_clock, macro_clock, port_clock}))
        error($sformatf("shift edge %0d: group clocks %b, macro %b, port %b", e, group_clock, macro_clock, port_clock));
      else if (group_clock !== 4'b1 << (e % 4) || macro_clock !== 1'b0 || port_clock !== (e % 4 == 0))
        error($sformatf("shift edge %0d: group clocks %b, macro %b, port %b", e, group_clock, macro_clock, port_clock));
      @(negedge test_clk);
      #0.2;
      checks++;
      if (group_clock !== 4'd0 || macro_clock !== 1'b0 || port_clock !== 1'b0)
        error($sformatf("shift edge %0d low phase: group clocks %b, macro %b, port %b", e, group_clock, macro_clock,
                        port_clock));
    end
    $display("xreset bench: %0d shift edges watched", SHIFT_EDGES);
  endtask

  initial begin
    errors = 0;
    checks = 0;
    clocks_on = 1'b0;
    test_clocks_on = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "reset";
    $display("xreset bench: test %s from an unknown state", test_name);
    case (test_name)
      "reset": test_reset();
      "shift_entry": test_shift_entry();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE xreset_%s_failures %0d of %0d checks", test_name, errors, checks);
    if (errors > 0) begin
      $display("BENCH FAIL %0d unknown or wrong outputs", errors);
      $error("four-state %s check failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
