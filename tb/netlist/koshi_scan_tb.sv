// Scan shift bench

`timescale 1ns/1ps

module koshi_scan_tb;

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

  // Hold clk and reg_clk low as the tester does in shift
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
  logic [SCAN_FLOPS-1:0] previous;
  int longest;
  int window;
  int edges;
  int seed;
  real settle;
  string vcd;
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int first_edge [CHAINS];
  int mismatches;
  int clock_errors;
  int unknown_errors;
  int toggles;
  int most_toggles;
  int most_toggles_edge;
  longint total_toggles;
  int window_edges;
  int errors;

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

  // Count the shifts of a group up to and including an edge
  function automatic int shifts(int group, int edge_index);
    return (edge_index < group) ? 0 : (edge_index - group) / GROUPS + 1;
  endfunction

  task automatic error(string text);
    errors++;
    if (errors <= 20) $display("ERROR %s", text);
  endtask

  initial begin
    test_clk = 1'b0;
    forever #(TEST_PERIOD / 2.0) test_clk = ~test_clk;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("settle_ns=%f", settle)) settle = 0.2;
    if (!$value$plusargs("window=%d", window)) window = 400;
    if (!$value$plusargs("vcd=%s", vcd)) vcd = "";
    void'($urandom(seed));
    longest = 0;
    for (int c = 0; c < CHAINS; c++) if (CHAIN_LENGTH[c] > longest) longest = CHAIN_LENGTH[c];
    edges = GROUPS * longest + window;

    // draw one pattern a chain
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = new[edges / GROUPS + 2];
      for (int i = 0; i < pattern[c].size(); i++) pattern[c][i] = 1'($urandom);
      checked[c] = 0;
      first_edge[c] = -1;
    end
    errors = 0;
    mismatches = 0;
    clock_errors = 0;
    unknown_errors = 0;
    most_toggles = 0;
    most_toggles_edge = -1;
    total_toggles = 0;
    window_edges = 0;
    $display("scan bench: %0d chains, %0d scan flops, longest chain %0d, %0d shift edges, seed %0d",
             CHAINS, SCAN_FLOPS, longest, edges, seed);

    // clear the phase counter with one edge out of shift
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    @(posedge test_clk);
    @(negedge test_clk);
    scan_en = 1'b1;

    for (int e = 0; e < edges; e++) begin
      int group;
      group = e % GROUPS;

      // present the next bit of each chain on its group's edge, and noise on the others
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = (CHAIN_GROUP[c] == group) ? pattern[c][shifts(CHAIN_GROUP[c], e - 1)] : 1'($urandom);
      if (e == GROUPS * longest && vcd != "") begin
        $dumpfile(vcd);
        $dumpvars(2, dut);
        $display("scan bench: activity dump from edge %0d at %0t", e, $time);
      end

      // sample after the edge
      @(posedge test_clk);
      #(settle);
      for (int g = 0; g < GROUPS; g++) begin
        int clocked;
        clocked = group_clocked(g);
        if (group_clock_unknown(g)) begin
          clock_errors++;
          error($sformatf("edge %0d: group %0d flop clocks unknown", e, g));
        end else if (clocked != (g == group ? GROUP_FLOPS[g] : 0)) begin
          clock_errors++;
          error($sformatf("edge %0d: %0d of the %0d flops of group %0d clocked, expected %0d", e, clocked,
                          GROUP_FLOPS[g], g, g == group ? GROUP_FLOPS[g] : 0));
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        int done;
        logic expected;
        done = shifts(CHAIN_GROUP[c], e);
        if (done < CHAIN_LENGTH[c]) continue;
        if (first_edge[c] < 0) first_edge[c] = e;
        expected = pattern[c][done - CHAIN_LENGTH[c]] ^ CHAIN_INVERT[c];
        checked[c]++;
        if (scan_out[c] !== expected) begin
          mismatches++;
          error($sformatf("edge %0d: scan_out[%0d] %b, expected %b (bit %0d of the pattern)", e, c, scan_out[c],
                          expected, done - CHAIN_LENGTH[c]));
        end
      end

      // count the scan flops that switched on this edge
      if (e >= GROUPS * longest) begin
        if ($isunknown(state)) begin
          unknown_errors++;
          error($sformatf("edge %0d: %0d scan flops unknown after the chains were filled", e,
                          $countbits(state, 1'bx, 1'bz)));
        end
        if (e > GROUPS * longest) begin
          toggles = $countones(state ^ previous);
          total_toggles += toggles;
          window_edges++;
          if (toggles > most_toggles) begin
            most_toggles = toggles;
            most_toggles_edge = e;
          end
        end
        previous = state;
      end

      // no group clock may stay high into the low phase
      @(negedge test_clk);
      #(settle);
      for (int g = 0; g < GROUPS; g++)
        if (group_clocked(g) != 0 || group_clock_unknown(g)) begin
          clock_errors++;
          error($sformatf("edge %0d: group %0d flop clocks high in the low phase", e, g));
        end
    end
    if (vcd != "") $dumpflush;

    // report
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d group %0d length %0d: first pattern bit out after edge %0d (expected %0d), %0d bits checked",
               c, CHAIN_GROUP[c], CHAIN_LENGTH[c], first_edge[c], GROUPS * (CHAIN_LENGTH[c] - 1) + CHAIN_GROUP[c],
               checked[c]);
      if (first_edge[c] != GROUPS * (CHAIN_LENGTH[c] - 1) + CHAIN_GROUP[c]) error($sformatf("chain %0d timing", c));
    end
    for (int g = 0; g < GROUPS; g++)
      $display("group %0d: %0d scan flops, %.1f%% of all", g, GROUP_FLOPS[g], 100.0 * GROUP_FLOPS[g] / SCAN_FLOPS);
    $display("FIGURE scan_mismatches %0d", mismatches);
    $display("FIGURE scan_clock_errors %0d", clock_errors);
    $display("FIGURE scan_unknown_edges %0d", unknown_errors);
    $display("FIGURE shift_switching_max_pct %.2f at edge %0d (%0d of %0d scan flops)",
             100.0 * most_toggles / SCAN_FLOPS, most_toggles_edge, most_toggles, SCAN_FLOPS);
    $display("FIGURE shift_switching_mean_pct %.2f over %0d edges", window_edges == 0 ? 0.0 :
             100.0 * total_toggles / window_edges / SCAN_FLOPS, window_edges);
    if (window_edges == 0) error("no edge in the activity window");
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $error("scan shift failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
