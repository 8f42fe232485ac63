// Scan capture bench

`timescale 1ns/1ps

module koshi_capture_tb;

  localparam real TEST_PERIOD = 2.5;
  localparam int GROUPS = 4;

  logic test_clk;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [2:0] disp_credit;
  logic [3:0] res_valid;
  logic [31:0] res_tag;
  logic [255:0] res_data;
  logic [3:0] cmp_valid;
  logic [31:0] cmp_rob;
  logic [7:0] cmp_status;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // Hold clk and reg_clk low as the tester does in both test modes
  koshi_iex dut (
    .clk(1'b0),
    .rst_n(1'b1),
    .reg_clk(1'b0),
    .reg_rst_n(1'b1),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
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
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  `include "scan_chains.svh"

  logic [SCAN_FLOPS-1:0] state;
  logic [SCAN_FLOPS-1:0] loaded;

  // The dump ends on this signal's edge, so that the dump spans exactly one
  // test-clock period whatever the design does last.
  logic window_end;

  int longest;
  int seed;
  int errors;
  int changed;
  int clocked;
  int group_clocked_at_edge [GROUPS];
  int patterns;
  int worst;
  int worst_macros;
  int worst_changed;
  int macro_edges;
  real settle;
  real window_start;
  string vcd;

  assign state = {group_state_3, group_state_2, group_state_1, group_state_0};

  function automatic int group_clocked(int group);
    case (group)
      0: return $countones(group_clock_0);
      1: return $countones(group_clock_1);
      2: return $countones(group_clock_2);
      default: return $countones(group_clock_3);
    endcase
  endfunction

  function automatic bit group_clock_unknown(int group);
    case (group)
      0: return $isunknown(group_clock_0);
      1: return $isunknown(group_clock_1);
      2: return $isunknown(group_clock_2);
      default: return $isunknown(group_clock_3);
    endcase
  endfunction

  task automatic error(string text);
    errors++;
    if (errors <= 20) $display("ERROR %s", text);
  endtask

  initial begin
    test_clk = 1'b0;
    forever #(TEST_PERIOD / 2.0) test_clk = ~test_clk;
  end

  // Shift one pattern from its own seed into every chain, and leave shift
  // half a period ahead of the capture edge
  task automatic load_pattern(int pattern_seed);
    void'($urandom(pattern_seed));
    scan_en = 1'b1;
    for (int e = 0; e < GROUPS * longest; e++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = 1'($urandom);
      @(posedge test_clk);
      @(negedge test_clk);
    end
    if ($isunknown(state))
      error($sformatf("pattern %0d: %0d scan flops unknown after the shift", pattern_seed,
                      $countbits(state, 1'bx, 1'bz)));
    scan_en = 1'b0;
    #(TEST_PERIOD / 2.0 - 0.5);
    loaded = state;
    macro_edges = 0;
  endtask

  // Take the capture edge and count what it clocked and changed
  task automatic capture(string name);
    @(posedge test_clk);
    #(settle);
    clocked = 0;
    for (int g = 0; g < GROUPS; g++) begin
      group_clocked_at_edge[g] = group_clocked(g);
      clocked += group_clocked(g);
      if (group_clock_unknown(g))
        error($sformatf("%s: group %0d flop clocks unknown at the capture edge", name, g));
      else if (group_clocked(g) == 0)
        error($sformatf("%s: no flop of group %0d clocked at the capture edge", name, g));
    end
    #(TEST_PERIOD - 0.5 - settle);
    if ($isunknown(state))
      error($sformatf("%s: %0d scan flops unknown after the capture edge", name, $countbits(state, 1'bx, 1'bz)));
    changed = $countones(state ^ loaded);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("patterns=%d", patterns)) patterns = 8;
    if (!$value$plusargs("settle_ns=%f", settle)) settle = 0.2;
    if (!$value$plusargs("vcd=%s", vcd)) vcd = "";
    errors = 0;
    window_end = 1'b0;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) if (CHAIN_LENGTH[c] > longest) longest = CHAIN_LENGTH[c];
    $display("capture bench: %0d chains, %0d scan flops, longest chain %0d, %0d shift edges, seeds %0d to %0d",
             CHAINS, SCAN_FLOPS, longest, GROUPS * longest, seed, seed + patterns - 1);

    // clear the phase counter with one edge out of shift
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    @(posedge test_clk);
    @(negedge test_clk);

    // Capture each pattern once and keep the one that clocks the most
    // macros, then the most flops, since a macro draws far more than a flop.
    worst = -1;
    for (int p = 0; p < patterns; p++) begin
      load_pattern(seed + p);
      capture($sformatf("pattern %0d", seed + p));
      $display("capture bench: seed %0d: %0d scan flops clocked, %0d changed, %0d macros clocked", seed + p,
               clocked, changed, macro_edges);
      if (worst < 0 || macro_edges > worst_macros || (macro_edges == worst_macros && changed > worst_changed)) begin
        worst = seed + p;
        worst_macros = macro_edges;
        worst_changed = changed;
      end
      @(negedge test_clk);
    end

    // capture the kept pattern again and dump that test-clock period
    load_pattern(worst);
    window_start = $realtime;
    if (vcd != "") begin
      $dumpfile(vcd);
      $dumpvars(2, dut);
      $dumpvars(1, window_end);
    end
    $display("capture bench: seed %0d again, activity dump from %.3f ns, capture edge at %.3f ns", worst,
             window_start, window_start + 0.5);
    capture($sformatf("seed %0d", worst));
    window_end = 1'b1;
    if (vcd != "") $dumpflush;
    for (int g = 0; g < GROUPS; g++)
      $display("capture bench: group %0d: %0d of %0d scan flops clocked", g, group_clocked_at_edge[g], GROUP_FLOPS[g]);

    // report
    $display("FIGURE capture_seed %0d", worst);
    $display("FIGURE capture_window_ns %.3f to %.3f", window_start, $realtime);
    $display("FIGURE capture_clocked_pct %.2f (%0d of %0d scan flops)", 100.0 * clocked / SCAN_FLOPS, clocked,
             SCAN_FLOPS);
    $display("FIGURE capture_switching_pct %.2f (%0d of %0d scan flops)", 100.0 * changed / SCAN_FLOPS, changed,
             SCAN_FLOPS);
    $display("FIGURE capture_macros_clocked %0d", macro_edges);
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $error("scan capture failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

// Count the macro clock edges

module koshi_capture_macro_probe (
  input logic rclk
);

  always @(posedge rclk) koshi_capture_tb.macro_edges++;

endmodule

bind fakeregfile_64x64 koshi_capture_macro_probe u_capture_probe (.rclk(rclk));
