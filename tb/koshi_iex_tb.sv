// Koshi-IEX testbench

module koshi_iex_tb;

  import koshi_pkg::*;
  import koshi_model_pkg::*;
  import koshi_bist_model_pkg::*;
  import koshi_tb_pkg::*;
  import koshi_scoreboard_pkg::*;
  import koshi_rename_pkg::*;

  // Clocks and resets
  logic clk;
  logic reg_clk;
  logic test_clk;
  logic rst_n;
  logic reg_rst_n;
  real clk_period;
  real reg_period;
  real test_period;
  bit reg_jitter;

  // Device ports
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [3:0] disp_valid;
  logic [383:0] disp_uop;
  logic [2:0] disp_credit;
  logic [1:0] ld_valid;
  logic [15:0] ld_tag;
  logic [127:0] ld_data;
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

  koshi_iex dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .disp_valid(disp_valid),
    .disp_uop(disp_uop),
    .disp_credit(disp_credit),
    .ld_valid(ld_valid),
    .ld_tag(ld_tag),
    .ld_data(ld_data),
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

  longint cycle;
  longint reg_cycle;
  logic host_clk;

  koshi_tb_regport u_host (
    .reg_clk(host_clk),
    .reg_rst_n(reg_rst_n),
    .cycle(cycle),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // Bench state
  koshi_scoreboard board;
  koshi_credit_model credit;
  koshi_rename rename;
  koshi_bist_model bist;
  event cycle_done;
  string test_name;
  int seed;
  int depth;
  int entry_limit;
  int limit_low;
  int limit_high;
  longint reset_fall;
  longint reset_rise;
  longint out_of_reset;
  longint port_reset_fall;
  longint port_reset_rise;
  longint zero_from;
  longint zero_to;
  longint either_from[2];
  longint either_to[2];
  bit junk;
  bit started;
  longint completions_at[LANES][$];
  bit record_completions;
  int phase_count;
  longint trace_from;
  bit keep_going;
  int failures;
  int reported;
  string first_failure;
  longint cycles_base_low;
  longint cycles_base_high;
  longint trace_to;
  longint port_reset_clk_fall;
  bit res_seen[LANES];
  bit cmp_seen[LANES];
  bit [71:0] res_held[LANES];
  bit [9:0] cmp_held[LANES];
  longint credit_next;
  logic rule_clk;
  bit rob_open[256];
  longint rob_cycle[256];
  bit rob_pair[256];
  bit [7:0] rob_dst[256];
  bit [63:0] rob_data[256];
  bit [7:0] rob_src[256][2];
  bit rob_src_use[256][2];
  longint result_cycle[256];
  uop_t rule_new[$];
  int rule_outstanding;
  int rule_outstanding_before;
  int rule_limit;
  bit bist_exact;
  longint bist_started;
  longint bist_refused_from;
  longint error_stream_until;
  bit error_stream;
  int error_stream_extra;
  realtime clk_rise;
  realtime reg_rise;
  bit request_sampled;
  longint sample_cycle;
  bit sample_exact;

  localparam longint NEVER = 64'sh7fff_ffff_ffff_ffff;

  // Drive the clocks
  // A stopped clock is held low, and test_clk runs only in the test modes.
  bit clk_on;
  bit reg_clk_on;
  bit test_clk_on;
  bit reg_phase;
  bit test_phase;

  initial begin
    clk = 1'b0;
    #0.2;
    forever begin
      #(clk_period / 2.0) clk = clk_on;
      #(clk_period - clk_period / 2.0) clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    reg_phase = 1'b0;
    #1.37;
    forever begin
      real half;
      half = reg_period / 2.0;
      if (reg_jitter) half = half * (0.9 + 0.2 * ($urandom % 1000) / 1000.0);
      #(half) reg_phase = ~reg_phase;
      reg_clk = reg_phase & reg_clk_on;
    end
  end

  initial begin
    test_clk = 1'b0;
    test_phase = 1'b0;
    #0.9;
    forever begin
      #(test_period / 2.0) test_phase = ~test_phase;
      test_clk = test_phase & test_clk_on;
    end
  end

  // The register host follows the clock of the register port in each mode
  assign host_clk = test_mode ? test_clk : reg_clk;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  // Stop a run that hangs
  initial begin
    longint limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns)) limit_ns = 400000;
    #(limit_ns * 1.0);
    $display("BENCH FAIL watchdog after %0d ns in test %s", limit_ns, test_name);
    $finish;
    forever #1000;
  end

  function automatic void phase(string name);
    phase_count++;
    $display("PHASE %0d %s at %0t cycle %0d", phase_count, name, $time, cycle);
  endfunction

  function automatic int error_count();
    return board.errors + rename.errors + credit.errors + u_host.errors;
  endfunction

  function automatic string first_error();
    if (board.first_error != "") return board.first_error;
    if (rename.first_error != "") return rename.first_error;
    if (credit.first_error != "") return credit.first_error;
    return u_host.first_error;
  endfunction

  // End the run at the first failure, or count it with +keep_going
  task automatic fail(string text);
    failures++;
    if (first_failure == "") first_failure = text;
    if (!keep_going) begin
      $display("BENCH FAIL %s", text);
      $error("%s", text);
      $finish;
      forever #1000;
    end
    $display("ERROR %s", text);
  endtask

  function automatic void credit_error(string text);
    credit.errors++;
    if (credit.first_error == "") credit.first_error = text;
    $display("ERROR %s", text);
  endfunction

  function automatic void check_credit(longint t);
    string reason;
    rule_outstanding_before = credit.outstanding;
    rule_limit = credit.high_limit[int'((t - 1) % credit.SPAN)];
    if (!credit.check(t, reason)) credit_error(reason);
    rule_outstanding = credit.outstanding;
  endfunction

  // Credit windows for BIST
  function automatic bit in_zero(longint c);
    return c >= zero_from && c <= zero_to;
  endfunction

  function automatic bit in_either(longint c);
    return (c >= either_from[0] && c <= either_to[0]) || (c >= either_from[1] && c <= either_to[1]);
  endfunction

  // Check the outputs of one cycle and drive the inputs of the next edge
  task automatic step();
    longint c;
    bit resetting;
    uop_t slot[4];
    load_t port_load[2];
    bit port_valid[2];
    string reason;

    c = cycle;
    resetting = c >= reset_fall && c < out_of_reset;

    // results and completions
    if (!resetting || c <= reset_fall + 2) begin
      board.check_cycle(c, !resetting, cmp_valid, cmp_rob, cmp_status, res_valid, res_tag, res_data);
    end else if (cmp_valid !== 4'd0 || res_valid !== 4'd0 || disp_credit !== 3'd0) begin
      board.error($sformatf("cycle %0d in core reset: cmp_valid %b res_valid %b disp_credit %0d", c, cmp_valid,
                            res_valid, disp_credit));
    end
    // hold the fields of a lane while its valid bit is low, from the first cycle out of reset
    for (int l = 0; l < LANES; l++) begin
      if (resetting) begin
        res_held[l] = {res_tag[8*l +: 8], res_data[64*l +: 64]};
        cmp_held[l] = {cmp_rob[8*l +: 8], cmp_status[2*l +: 2]};
        continue;
      end
      if (res_valid[l] === 1'b1) begin
        res_held[l] = {res_tag[8*l +: 8], res_data[64*l +: 64]};
        res_seen[l] = 1'b1;
      end else if (res_seen[l] && {res_tag[8*l +: 8], res_data[64*l +: 64]} !== res_held[l]) begin
        board.error($sformatf("cycle %0d lane %0d: res_tag %h res_data %h changed with res_valid low", c, l,
                              res_tag[8*l +: 8], res_data[64*l +: 64]));
      end
      if (cmp_valid[l] === 1'b1) begin
        cmp_held[l] = {cmp_rob[8*l +: 8], cmp_status[2*l +: 2]};
        cmp_seen[l] = 1'b1;
      end else if (cmp_seen[l] && {cmp_rob[8*l +: 8], cmp_status[2*l +: 2]} !== cmp_held[l]) begin
        board.error($sformatf("cycle %0d lane %0d: cmp_rob %h cmp_status %b changed with cmp_valid low", c, l,
                              cmp_rob[8*l +: 8], cmp_status[2*l +: 2]));
      end
    end

    if (c == reset_fall + 3) begin
      board.flush();
      board.clear_counts();
      while (credit_next <= reset_fall - 4) check_credit(credit_next++);
    end
    while (board.retired.size() > 0) begin
      uop_t u;
      u = board.retired.pop_front();
      if (!resetting) begin
        rename.retire(u);
        credit.release_at(c - 3, 1);
        if (record_completions) completions_at[u.dst[7:6]].push_back(c);
      end
    end
    while (board.loaded.size() > 0) begin
      bit [7:0] tag;
      tag = board.loaded.pop_front();
      if (!resetting) rename.load_written(tag);
    end

    // credits
    if (!resetting && $isunknown(disp_credit)) credit_error($sformatf("cycle %0d: disp_credit %b", c, disp_credit));
    if (c == out_of_reset) begin
      credit.restart();
      credit_next = c;
      credit.record(c, int'(disp_credit), limit_low, limit_high, 1'b1, 1'b0);
    end else if (c > out_of_reset) begin
      credit.record(c, int'(disp_credit), limit_low, limit_high, in_zero(c), in_either(c));
      while (credit_next <= c - credit.LAG) check_credit(credit_next++);
    end

    // dispatch
    disp_valid = 4'd0;
    disp_uop = '0;
    if (error_stream && c <= error_stream_until && c >= out_of_reset) begin
      group_t g;
      g.slot[0] = rename.junk_uop(int'($urandom % 4));
      g.slot[1] = none();
      g.slot[2] = none();
      g.slot[3] = none();
      g.forced = 1'b1;
      g.at = c;
      rename.script.push_front(g);
    end
    if (c >= out_of_reset) begin
      rename.build(c, slot);
      for (int s = 0; s < 4; s++) begin
        disp_valid[s] = slot[s].valid;
        disp_uop[96*s +: 96] = slot[s].valid ? pack(slot[s]) : {$urandom, $urandom, $urandom};
      end
      if (c > out_of_reset) rename.held += int'(disp_credit);
      while (rename.applied.size() > 0) rule_new.push_back(rename.applied.pop_front());
    end else if (junk && c >= reset_fall) begin
      disp_valid = 4'($urandom);
      disp_uop = {12{$urandom}};
    end

    // load returns
    ld_valid = 2'd0;
    ld_tag = 16'($urandom);
    ld_data = {4{$urandom}};
    if (c >= out_of_reset) begin
      rename.take_loads(c, port_load, port_valid);
      for (int p = 0; p < 2; p++)
        if (port_valid[p]) begin
          ld_valid[p] = 1'b1;
          ld_tag[8*p +: 8] = port_load[p].tag;
          ld_data[64*p +: 64] = port_load[p].data;
        end
    end else if (junk && c >= reset_fall) begin
      ld_valid = 2'($urandom);
    end

    if (c >= trace_from && c <= trace_to)
      $display("TRACE cycle %0d credit %0d held %0d valid %b cmp %b res %b ld %b outstanding %0d", c, disp_credit,
               rename.held, disp_valid, cmp_valid, res_valid, ld_valid, credit.outstanding);

    if (error_count() > reported) begin
      reported = error_count();
      fail(first_error());
    end
  endtask

  always @(negedge clk) begin
    if (started) step();
    ->cycle_done;
  end

  // Watch the acknowledge while the port is in reset
  always @(negedge reg_clk) begin
    if (started && reg_cycle >= port_reset_fall + 3 && reg_cycle <= port_reset_rise + 2
        && (reg_ack !== 1'b0 || reg_rdata !== 32'd0))
      fail($sformatf("reg_ack %b reg_rdata %h in register-port reset, reg_clk cycle %0d", reg_ack, reg_rdata,
                     reg_cycle));
    if (started && reg_cycle > port_reset_rise + 2 && $isunknown(reg_ack))
      fail($sformatf("reg_ack unknown in reg_clk cycle %0d", reg_cycle));
  end

  // Check the four-phase order outside a register-port reset
  //
  // Sampled at the rising reg_clk edge, where reg_ack still holds the value of the last edge. An acknowledge
  // that rose while the port took a low request answers no request of the host.
  bit ack_before;
  bit req_before;

  always @(posedge reg_clk) begin
    if (started && reg_cycle > port_reset_rise + 3 && reg_ack === 1'b1 && !ack_before && !req_before)
      fail($sformatf("reg_ack rose with reg_req low, reg_clk cycle %0d", reg_cycle));
    ack_before = reg_ack === 1'b1;
    req_before = reg_req === 1'b1;
  end

  // Rules of the design review as concurrent assertions
  //
  // They are sampled three quarters into each clk cycle, where the inputs driven at the falling edge and the
  // outputs loaded at the rising edge both hold that cycle's values.

  initial begin
    rule_clk = 1'b0;
    forever begin
      @(negedge clk);
      #(clk_period / 4.0) rule_clk = 1'b1;
      #(clk_period / 8.0) rule_clk = 1'b0;
    end
  end

  function automatic bit loads_taken(longint c);
    return out_of_reset != NEVER && c >= out_of_reset + 5;
  endfunction

  function automatic bit outputs_checked(longint c);
    return out_of_reset != NEVER && c > out_of_reset;
  endfunction

  // Track micro-ops from dispatch to completion
  always @(posedge rule_clk) begin
    if (cycle == reset_fall + 3) foreach (rob_open[r]) rob_open[r] <= 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (cmp_valid[l] === 1'b1) rob_open[cmp_rob[8*l +: 8]] <= 1'b0;
      if (res_valid[l] === 1'b1) result_cycle[res_tag[8*l +: 8]] <= cycle;
    end
    while (rule_new.size() > 0) begin
      uop_t u;
      u = rule_new.pop_front();
      rob_open[u.rob] <= 1'b1;
      rob_cycle[u.rob] <= cycle;
      rob_pair[u.rob] <= is_pair(u);
      rob_dst[u.rob] <= u.dst_write ? u.dst : 8'd0;
      rob_data[u.rob] <= board.data[u.rob];
      rob_src[u.rob][0] <= u.src1;
      rob_src[u.rob][1] <= u.src2;
      rob_src_use[u.rob][0] <= u.src1_use;
      rob_src_use[u.rob][1] <= reads_src2(u);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_rules
    // no completion twice, none without a dispatch
    assert property (@(posedge rule_clk) disable iff (!outputs_checked(cycle))
      cmp_valid[l] |-> rob_open[cmp_rob[8*l +: 8]])
      else board.error($sformatf("rule: completion of rob %0d on lane %0d not in flight", cmp_rob[8*l +: 8], l));

    // R10: latency at least 6, 7 for a same-bank pair
    assert property (@(posedge rule_clk) disable iff (!outputs_checked(cycle))
      cmp_valid[l] |-> cycle - rob_cycle[cmp_rob[8*l +: 8]] >= (rob_pair[cmp_rob[8*l +: 8]] ? 7 : 6))
      else board.error($sformatf("rule: rob %0d completes on lane %0d below the pipeline latency",
                                 cmp_rob[8*l +: 8], l));

    // R1: the result carries its own tag and value
    assert property (@(posedge rule_clk) disable iff (!outputs_checked(cycle))
      cmp_valid[l] && res_valid[l] |-> res_tag[8*l +: 8] == rob_dst[cmp_rob[8*l +: 8]]
                                      && res_data[64*l +: 64] == rob_data[cmp_rob[8*l +: 8]])
      else board.error($sformatf("rule: lane %0d result of rob %0d differs from the model", l, cmp_rob[8*l +: 8]));

    // R3: a consumer follows its producer by one cycle in its cluster, two across
    for (genvar k = 0; k < 2; k++) begin : g_source
      assert property (@(posedge rule_clk) disable iff (!outputs_checked(cycle))
        cmp_valid[l] && rob_src_use[cmp_rob[8*l +: 8]][k]
          |-> cycle >= result_cycle[rob_src[cmp_rob[8*l +: 8]][k]]
                       + ((rob_src[cmp_rob[8*l +: 8]][k][7] == 1'(l / 2)) ? 1 : 2))
        else board.error($sformatf("rule: rob %0d on lane %0d completes too soon after its source %0d",
                                   cmp_rob[8*l +: 8], l, rob_src[cmp_rob[8*l +: 8]][k]));
    end

    // R2: lane L's slot five cycles after a load for bank L carries the load and nothing else
    assert property (@(posedge rule_clk) disable iff (!loads_taken(cycle))
      $past(ld_valid[0] && ld_tag[7:6] == 2'(l), 5)
        |-> res_valid[l] && !cmp_valid[l] && res_tag[8*l +: 8] == $past(ld_tag[7:0], 5)
            && res_data[64*l +: 64] == $past(ld_data[63:0], 5))
      else board.error($sformatf("rule: load on port 0 for lane %0d has no result slot", l));

    assert property (@(posedge rule_clk) disable iff (!loads_taken(cycle))
      $past(ld_valid[1] && ld_tag[15:14] == 2'(l) && !(ld_valid[0] && ld_tag[7:6] == 2'(l)), 5)
        |-> res_valid[l] && !cmp_valid[l] && res_tag[8*l +: 8] == $past(ld_tag[15:8], 5)
            && res_data[64*l +: 64] == $past(ld_data[127:64], 5))
      else board.error($sformatf("rule: load on port 1 for lane %0d has no result slot", l));

    assert property (@(posedge rule_clk) disable iff (!loads_taken(cycle))
      res_valid[l] && !cmp_valid[l] |-> $past((ld_valid[0] && ld_tag[7:6] == 2'(l))
                                              || (ld_valid[1] && ld_tag[15:14] == 2'(l)), 5))
      else board.error($sformatf("rule: result on lane %0d without a completion or a load", l));
  end

  // R4: credits outstanding stay within the limit, or fall
  assert property (@(posedge rule_clk) rule_outstanding <= rule_limit || rule_outstanding <= rule_outstanding_before)
    else board.error($sformatf("rule: %0d credits outstanding above the limit %0d", rule_outstanding, rule_limit));

  // R8: nothing leaves the slice in reset, and the first grant is min(7, limit)
  assert property (@(posedge rule_clk) disable iff (!started)
    cycle >= reset_fall + 3 && cycle <= out_of_reset |-> disp_credit == 3'd0 && res_valid == 4'd0 && cmp_valid == 4'd0)
    else board.error($sformatf("rule: output in core reset"));

  assert property (@(posedge rule_clk) disable iff (!started || limit_low != limit_high || in_zero(cycle))
    cycle == out_of_reset + 1 |-> disp_credit == ((limit_low > 7) ? 3'd7 : 3'(limit_low)))
    else board.error($sformatf("rule: first grant %0d after a core reset with limit %0d", disp_credit, limit_low));

  // S4: no credit while BIST owns the macros
  assert property (@(posedge rule_clk) in_zero(cycle) |-> disp_credit == 3'd0)
    else board.error($sformatf("rule: credit %0d during BIST", disp_credit));

  // Note the clk cycle in which the port register takes each request
  //
  // The slice performs the access two clk cycles later. A clk edge in the time step of the reg_clk edge
  // leaves that cycle open by one, so such a request is marked inexact.
  function automatic bit port_live(longint c);
    return !(c >= port_reset_fall + 2 && c <= port_reset_rise + 1);
  endfunction

  always @(posedge clk) begin
    clk_rise = $realtime;
    if (clk_rise == reg_rise && request_sampled) sample_exact = 1'b0;
  end

  always @(posedge reg_clk) begin
    reg_rise = $realtime;
    if (reg_req === 1'b1 && !request_sampled && port_live(reg_cycle)) begin
      request_sampled = 1'b1;
      sample_cycle = cycle;
      sample_exact = reg_rise != clk_rise;
      if (error_stream) error_stream_until = cycle + error_stream_extra;
    end
    if (reg_req !== 1'b1 || !port_live(reg_cycle)) request_sampled = 1'b0;
  end

  // Follow every acknowledged access in the model
  //
  // An acknowledge answers exactly one performed access, and the host holds its fields until it sees the
  // acknowledge. An access cut by a register-port reset may be performed without one, so those tests set the
  // model themselves.
  always @(posedge reg_ack)
    if (started && reg_ack === 1'b1 && reg_req === 1'b1) rename.register_access(reg_write, reg_addr, reg_wdata);

  // Cycle in which the last request was performed, after a core reset that held it
  function automatic longint performed();
    longint k;
    k = sample_cycle + 2;
    if (k >= reset_fall + 2 && k < out_of_reset) k = out_of_reset;
    return k;
  endfunction

  // Waits
  task automatic wait_cycles(int n);
    repeat (n) @(cycle_done);
  endtask

  task automatic wait_quiet(int limit = 6000);
    int waited;
    rename.mode = GEN_IDLE;
    waited = 0;
    while (!rename.quiet()) begin
      @(cycle_done);
      waited++;
      if (waited > limit) fail($sformatf("traffic did not drain within %0d cycles (%0d in flight)", limit, board.inflight));
    end
    wait_cycles(8);
  endtask

  task automatic wait_credits(int n);
    int waited;
    waited = 0;
    @(cycle_done);
    while (rename.held < n) begin
      @(cycle_done);
      waited++;
      if (waited > 2000) fail($sformatf("rename holds %0d credits, waited for %0d", rename.held, n));
    end
  endtask

  // Register port access
  task automatic reg_access(bit write, bit [15:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    bit ok;
    u_host.access(write, addr, wdata, int'($urandom % 3), rdata, ok);
    if (!ok) fail($sformatf("register access to %h did not complete: %s", addr, first_error()));
  endtask

  // Raise a request now and hold it until acknowledged, across any reset
  task automatic held_access(bit write, bit [15:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    int waited;
    u_host.raise(write, addr, wdata);
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 400) fail($sformatf("held request to %h not acknowledged", addr));
    end
    u_host.ack_cycle = cycle;
    rdata = reg_rdata;
    u_host.lower();
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 800) fail($sformatf("reg_ack for held request to %h stays high", addr));
    end
  endtask

  task automatic read_reg(bit [15:0] addr, output bit [31:0] rdata);
    reg_access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic write_reg(bit [15:0] addr, bit [31:0] wdata);
    bit [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic expect_reg(bit [15:0] addr, bit [31:0] expected, string what);
    bit [31:0] value;
    read_reg(addr, value);
    if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
  endtask

  // Check ERROR_CAUSE with bit 3 as given and bits 0 to 2 as rename recorded them
  task automatic expect_cause(bit unmapped, string what);
    bit [31:0] expected;
    expected = {28'd0, unmapped, rename.error_cause[2:0]};
    expect_reg(RA_ERROR_CAUSE, expected, what);
    rename.error_cause[CAUSE_UNMAPPED] = unmapped;
  endtask

  // Read or write an address outside the register map, which reads 0
  task automatic unmapped_access(bit write, bit [15:0] addr);
    bit [31:0] value;
    if (register_mapped(addr)) fail($sformatf("bench: address %h is mapped", addr));
    reg_access(write, addr, $urandom, value);
    if (!write && value !== 32'd0) fail($sformatf("unmapped address %h reads %h", addr, value));
  endtask

  function automatic bit [15:0] random_unmapped();
    bit [15:0] addr;
    do addr = ($urandom % 2) ? 16'($urandom) : 16'($urandom % 128); while (register_mapped(addr));
    return addr;
  endfunction

  // Change the entry limit, allowing either value while the write crosses
  task automatic set_limit(int value);
    int stored;
    stored = (value > depth) ? depth : value;
    limit_low = (entry_limit < stored) ? entry_limit : stored;
    limit_high = (entry_limit < stored) ? stored : entry_limit;
    write_reg(RA_ENTRY_LIMIT, value);
    if (sample_exact) begin
      credit.patch_limit(u_host.request_cycle, performed(), entry_limit);
      credit.patch_limit(performed() + 1, cycle, stored);
    end
    entry_limit = stored;
    limit_low = stored;
    limit_high = stored;
  endtask

  // Core reset of a given length in clk cycles
  task automatic core_reset(int length);
    @(cycle_done);
    rst_n = 1'b0;
    reset_fall = cycle;
    out_of_reset = NEVER;
    rename.reset();
    zero_from = NEVER;
    zero_to = NEVER;
    either_from = '{NEVER, NEVER};
    either_to = '{NEVER, NEVER};
    wait_cycles(length);
    rst_n = 1'b1;
    reset_rise = cycle;
    out_of_reset = cycle + 2;
    cycles_base_low = -out_of_reset;
    cycles_base_high = -out_of_reset;
  endtask

  task automatic wait_out_of_reset();
    while (cycle <= out_of_reset + 1) @(cycle_done);
  endtask

  // Register-port reset of a given length in reg_clk cycles
  task automatic port_reset(int length);
    int old;
    @(negedge reg_clk);
    #0.1;
    port_reset_assert(old);
    repeat (length) @(negedge reg_clk);
    #0.1;
    port_reset_release(old);
  endtask

  // Register-port reset pulse that spans one rising reg_clk edge
  task automatic port_reset_pulse(real before_ns, real after_ns);
    int old;
    @(negedge reg_clk);
    #(reg_period / 2.0 - before_ns);
    port_reset_assert(old);
    #(before_ns + after_ns);
    port_reset_release(old);
  endtask

  task automatic port_reset_assert(output int old);
    reg_rst_n = 1'b0;
    port_reset_fall = reg_cycle;
    port_reset_rise = NEVER - 8;
    port_reset_clk_fall = cycle;
    old = entry_limit;
    limit_low = (old < depth) ? old : depth;
    limit_high = (old < depth) ? depth : old;
  endtask

  task automatic port_reset_release(int old);
    reg_rst_n = 1'b1;
    port_reset_rise = reg_cycle;
    credit.patch_limit(port_reset_clk_fall, port_reset_clk_fall + 2, old);
    credit.patch_limit(port_reset_clk_fall + 3, cycle, depth);
    entry_limit = depth;
    limit_low = depth;
    limit_high = depth;
  endtask

  task automatic wait_port_ready();
    while (reg_cycle < port_reset_rise + 2) @(negedge reg_clk);
  endtask

  // Directed micro-ops
  function automatic uop_t op_rr(int dst, int src1, int src2, bit [5:0] func);
    uop_t u;
    u = empty_uop();
    u.valid = 1'b1;
    u.dst = 8'(dst);
    u.src1 = 8'(src1);
    u.src2 = 8'(src2);
    u.src1_use = 1'b1;
    u.src2_use = 1'b1;
    u.dst_write = 1'b1;
    u.func = func;
    u.imm = $urandom;
    return u;
  endfunction

  function automatic uop_t op_ri(int dst, int src1, bit [31:0] imm, bit [5:0] func);
    uop_t u;
    u = op_rr(dst, src1, 0, func);
    u.src2 = 8'($urandom);
    u.src2_use = 1'($urandom);
    u.imm_use = 1'b1;
    u.imm = imm;
    return u;
  endfunction

  function automatic uop_t marker(int dst, bit [63:0] data);
    uop_t u;
    u = empty_uop();
    u.valid = 1'b1;
    u.dst = 8'(dst);
    u.load = 1'b1;
    u.load_data = data;
    u.src1 = 8'($urandom);
    u.src2 = 8'($urandom);
    return u;
  endfunction

  function automatic uop_t with_latency(uop_t u, int latency);
    u.latency = latency;
    return u;
  endfunction

  function automatic uop_t none();
    return empty_uop();
  endfunction

  // Queue one dispatch group; returns the cycle it will be on the port
  function automatic longint push(uop_t a, uop_t b = empty_uop(), uop_t c = empty_uop(), uop_t d = empty_uop(),
                                  bit forced = 1'b0);
    group_t g;
    longint at;
    g.slot[0] = a;
    g.slot[1] = b;
    g.slot[2] = c;
    g.slot[3] = d;
    g.forced = forced;
    at = cycle + 1 + rename.script.size();
    g.at = at;
    rename.script.push_back(g);
    return at;
  endfunction

  function automatic void push_gap(int n);
    for (int i = 0; i < n; i++) void'(push(none()));
  endfunction

  // Rows 0..15 of each bank are kept as old sources, later rows are destinations
  int next_row[4];

  function automatic int fresh(int bank);
    int tag;
    tag = bank * 64 + 16 + next_row[bank];
    next_row[bank] = (next_row[bank] + 1) % 48;
    return tag;
  endfunction

  function automatic int old(int bank, int row = -1);
    return bank * 64 + ((row < 0) ? int'($urandom % 16) : row);
  endfunction

  task automatic wait_script();
    int waited;
    waited = 0;
    while (rename.script.size() > 0) begin
      @(cycle_done);
      waited++;
      if (waited > 1000) fail("directed group not sent");
    end
  endtask

  // Write every register once
  task automatic init_registers();
    phase("write every register");
    rename.mode = GEN_INIT;
    for (int waited = 0; rename.mode == GEN_INIT; waited++) begin
      @(cycle_done);
      if (waited > 20000) fail("registers not written within 20000 cycles");
    end
    wait_quiet();
  endtask

  // Run random traffic for a number of cycles
  task automatic random_traffic(int cycles);
    rename.mode = GEN_RANDOM;
    wait_cycles(cycles);
    rename.mode = GEN_IDLE;
  endtask

  // Compare the counters with the bench's counts when the slice is quiet
  task automatic check_counters(string what);
    bit [31:0] value;
    for (int l = 0; l < LANES; l++) expect_reg(RA_CNT_ISSUE0 + 16'(4 * l), 32'(board.issues[l]), {what, " issues"});
    expect_reg(RA_CNT_LOAD_HOLD, 32'(rename.load_holds), {what, " load holds"});
    expect_reg(RA_CNT_PROTOCOL_ERROR, 32'(rename.protocol_errors), {what, " protocol errors"});
    expect_reg(RA_ERROR_CAUSE, 32'(rename.error_cause), {what, " error cause"});
    read_reg(RA_CNT_CYCLES, value);
    check_cycles(value, what);
  endtask

  // CNT_CYCLES read in cycle k holds k plus a base that the last reset or write set
  task automatic check_cycles(bit [31:0] value, string what);
    longint low;
    longint high;
    bit [31:0] offset;
    low = (sample_exact ? performed() : u_host.request_cycle) + cycles_base_low;
    high = (sample_exact ? performed() : u_host.ack_cycle) + cycles_base_high;
    offset = 32'(longint'(value) - low);
    if (longint'(offset) > high - low)
      fail($sformatf("%s: CNT_CYCLES %0d outside %0d..%0d", what, value, 32'(low), 32'(high)));
  endtask

  task automatic write_cycles(bit [31:0] value);
    write_reg(RA_CNT_CYCLES, value);
    cycles_base_low = longint'(value) - 1 - (sample_exact ? performed() : u_host.ack_cycle);
    cycles_base_high = longint'(value) - 1 - (sample_exact ? performed() : u_host.request_cycle);
  endtask

  task automatic read_counter(bit [15:0] addr, output longint value);
    bit [31:0] word;
    read_reg(addr, word);
    value = longint'(word);
  endtask

  // Latency of a consumer whose producer executes in cycle ex on a lane
  function automatic int cluster_delay(int producer_lane, int consumer_lane);
    return (producer_lane / 2 == consumer_lane / 2) ? 1 : 2;
  endfunction

  // Read the replay and bank-conflict counters
  task automatic read_conflicts(output longint replays, output longint conflicts);
    read_counter(RA_CNT_REPLAY, replays);
    read_counter(RA_CNT_BANK_CONFLICT, conflicts);
  endtask

  task automatic expect_conflicts(longint replays_before, longint conflicts_before, int replays, int conflicts_low,
                                  int conflicts_high, string what);
    longint replays_now;
    longint conflicts_now;
    read_conflicts(replays_now, conflicts_now);
    if (replays_now - replays_before != replays)
      fail($sformatf("%s: CNT_REPLAY rose by %0d, expected %0d", what, replays_now - replays_before, replays));
    if (conflicts_now - conflicts_before < conflicts_low || conflicts_now - conflicts_before > conflicts_high)
      fail($sformatf("%s: CNT_BANK_CONFLICT rose by %0d, expected %0d..%0d", what, conflicts_now - conflicts_before,
                     conflicts_low, conflicts_high));
  endtask

  // Bound the replay and bank-conflict counts by what the completions allow
  //
  // A pair's first read counts as a conflict once per attempt, and an attempt can also lose its second read,
  // so conflicts lie between the completed pairs and the pairs plus twice the replays.
  task automatic check_replays(string what);
    longint replays;
    longint conflicts;
    read_conflicts(replays, conflicts);
    $display("COUNT %s: %0d replays (at most %0d), %0d bank conflicts, %0d pairs", what, replays, board.replay_room,
             conflicts, board.pairs);
    if (replays > board.replay_room)
      fail($sformatf("%s: CNT_REPLAY %0d, completions allow at most %0d", what, replays, board.replay_room));
    if (conflicts < board.pairs || conflicts > board.pairs + 2 * replays)
      fail($sformatf("%s: CNT_BANK_CONFLICT %0d outside %0d..%0d", what, conflicts, board.pairs,
                     board.pairs + 2 * replays));
  endtask

  // Sustained four-issue workload
  task automatic test_workload();
    longint start_cycle;
    longint end_cycle;
    longint start_count;
    longint end_count;
    real start_ns;
    real end_ns;
    real rate;
    longint replays;
    longint conflicts;

    init_registers();
    check_counters("after writing the registers");
    read_conflicts(replays, conflicts);
    if (replays != 0 || conflicts != 0) fail($sformatf("replays %0d conflicts %0d while writing registers", replays, conflicts));

    phase("four micro-ops a cycle on independent work");
    rename.mode = GEN_WORKLOAD;
    wait_cycles(200);
    start_cycle = cycle;
    start_ns = $realtime;
    start_count = board.completions;
    wait_cycles(2000);
    end_cycle = cycle;
    end_ns = $realtime;
    end_count = board.completions;
    wait_quiet();
    rate = real'(end_count - start_count) / real'(end_cycle - start_cycle);
    $display("FIGURE issues_per_cycle %0.3f", rate);
    $display("FIGURE steady_start_ns %0d", longint'(start_ns));
    $display("FIGURE steady_end_ns %0d", longint'(end_ns));

    phase("counters after the workload");
    check_counters("after the workload");
    expect_conflicts(0, 0, 0, 0, 0, "workload");
  endtask

  // Bypass windows and latency
  task automatic test_bypass();
    init_registers();

    phase("latency of isolated micro-ops");
    for (int lane = 0; lane < 4; lane++) begin
      for (int kind = 0; kind < 6; kind++) begin
        uop_t u;
        int a;
        int b;
        a = (lane + 1) % 4;
        b = (lane + 2) % 4;
        case (kind)
          0: u = with_latency(op_rr(fresh(lane), old(a), old(b), 6'($urandom % 10)), 6);
          1: u = with_latency(op_rr(fresh(lane), old(a, 3), old(a, 7), 6'($urandom % 10)), 7);
          2: u = with_latency(op_ri(fresh(lane), old(a), $urandom, 6'($urandom % 10)), 6);
          3: u = with_latency(op_rr(fresh(lane), old(a, 5), old(a, 5), 6'($urandom % 10)), 6);
          4: begin
            u = with_latency(op_rr(fresh(lane), old(a), old(b), 6'($urandom % 10)), 6);
            u.dst_write = 1'b0;
          end
          default: u = with_latency(op_rr(fresh(lane), old(lane, 2), old(lane, 9), FN_SUB), 7);
        endcase
        wait_credits(4);
        void'(push(u));
        wait_quiet();
      end
    end

    phase("bypass windows in and across clusters");
    for (int producer_lane = 0; producer_lane < 4; producer_lane++)
      for (int consumer_lane = 0; consumer_lane < 4; consumer_lane++)
        for (int gap = 0; gap < 8; gap++) begin
          uop_t producer;
          uop_t consumer;
          int d;
          int other;
          if (gap == 0 && consumer_lane == producer_lane) continue;
          d = cluster_delay(producer_lane, consumer_lane);
          producer = with_latency(op_rr(fresh(producer_lane), old((producer_lane + 1) % 4),
                                        old((producer_lane + 2) % 4), 6'($urandom % 10)), 6);
          other = old((producer_lane + 1 + $urandom % 3) % 4);
          if ($urandom % 3 == 0) consumer = op_ri(fresh(consumer_lane), producer.dst, $urandom, 6'($urandom % 10));
          else if ($urandom % 2 == 0) consumer = op_rr(fresh(consumer_lane), producer.dst, other, 6'($urandom % 10));
          else consumer = op_rr(fresh(consumer_lane), other, producer.dst, 6'($urandom % 10));
          consumer.latency = (6 + d - gap > 6) ? 6 + d - gap : 6;
          wait_credits(4);
          if (gap == 0) begin
            void'(push(producer, consumer));
          end else begin
            void'(push(producer));
            push_gap(gap - 1);
            void'(push(consumer));
          end
          wait_quiet();
        end

    phase("dependences inside one dispatch group");
    for (int trial = 0; trial < 24; trial++) begin
      int lanes[4];
      int ex[4];
      uop_t u[4];
      for (int l = 0; l < 4; l++) lanes[l] = l;
      for (int l = 3; l > 0; l--) begin
        int k;
        int swap;
        k = $urandom % (l + 1);
        swap = lanes[l];
        lanes[l] = lanes[k];
        lanes[k] = swap;
      end
      u[0] = op_ri(fresh(lanes[0]), old((lanes[0] + 1) % 4), $urandom, 6'($urandom % 10));
      ex[0] = 5;
      u[0].latency = 6;
      for (int k = 1; k < 4; k++) begin
        u[k] = op_ri(fresh(lanes[k]), u[k - 1].dst, $urandom, 6'($urandom % 10));
        ex[k] = ex[k - 1] + cluster_delay(lanes[k - 1], lanes[k]);
        u[k].latency = ex[k] + 1;
      end
      wait_credits(4);
      void'(push(u[0], u[1], u[2], u[3]));
      wait_quiet();
    end

    phase("two bypassed sources from both clusters");
    for (int trial = 0; trial < 32; trial++) begin
      uop_t first;
      uop_t second;
      uop_t consumer;
      int lane_a;
      int lane_b;
      int lane_c;
      int gap;
      int ex;
      lane_a = $urandom % 4;
      lane_b = (lane_a + 1 + $urandom % 3) % 4;
      lane_c = $urandom % 4;
      gap = $urandom % 6;
      if (gap == 0 && (lane_c == lane_a || lane_c == lane_b)) gap = 1;
      first = with_latency(op_rr(fresh(lane_a), old(0), old(1), 6'($urandom % 10)), 6);
      second = with_latency(op_rr(fresh(lane_b), old(2), old(3), 6'($urandom % 10)), 6);
      consumer = op_rr(fresh(lane_c), first.dst, second.dst, 6'($urandom % 10));
      ex = gap + 5;
      if (5 + cluster_delay(lane_a, lane_c) > ex) ex = 5 + cluster_delay(lane_a, lane_c);
      if (5 + cluster_delay(lane_b, lane_c) > ex) ex = 5 + cluster_delay(lane_b, lane_c);
      consumer.latency = ex + 1 - gap;
      wait_credits(4);
      if (gap == 0) begin
        void'(push(first, second, consumer));
      end else begin
        void'(push(first, second));
        push_gap(gap - 1);
        void'(push(consumer));
      end
      wait_quiet();
    end

    phase("dependent chains with random gaps");
    for (int trial = 0; trial < 16; trial++) begin
      int ex_prev;
      int lane_prev;
      int dst_prev;
      int at;
      lane_prev = $urandom % 4;
      dst_prev = fresh(lane_prev);
      ex_prev = 5;
      wait_credits(16);
      void'(push(with_latency(op_ri(dst_prev, old((lane_prev + 1) % 4), $urandom, FN_ADD), 6)));
      at = 0;
      for (int k = 0; k < 8; k++) begin
        uop_t u;
        int lane;
        int gap;
        int ex;
        lane = $urandom % 4;
        gap = 1 + $urandom % 3;
        at += gap;
        push_gap(gap - 1);
        u = op_rr(fresh(lane), dst_prev, old((lane + 1) % 4), 6'($urandom % 10));
        if (dst_prev / 64 == (lane + 1) % 4) u.src2 = 8'(old((lane + 2) % 4));
        ex = at + 5;
        if (ex_prev + cluster_delay(lane_prev, lane) > ex) ex = ex_prev + cluster_delay(lane_prev, lane);
        u.latency = ex + 1 - at;
        void'(push(u));
        ex_prev = ex;
        lane_prev = lane;
        dst_prev = u.dst;
      end
      wait_quiet();
    end

    phase("random dependent traffic");
    rename.p_dep = 80;
    random_traffic(1500);
    wait_quiet();
    check_counters("after random dependent traffic");
  endtask

  // Bank conflicts, replays and kills
  task automatic test_conflict();
    longint replays;
    longint conflicts;

    init_registers();

    phase("two reads of one bank in a cluster");
    for (int trial = 0; trial < 16; trial++) begin
      uop_t older;
      uop_t younger;
      int cluster;
      int bank;
      int lane_old;
      int lane_young;
      bit across;
      across = trial % 4 == 3;
      cluster = trial % 2;
      lane_old = 2 * cluster + $urandom % 2;
      lane_young = across ? (lane_old ^ 2) : (lane_old ^ 1);
      bank = $urandom % 4;
      older = op_ri(fresh(lane_old), old(bank), $urandom, 6'($urandom % 10));
      younger = op_ri(fresh(lane_young), old(bank, (trial % 3 == 0) ? older.src1 % 64 : -1), $urandom, FN_XOR);
      older.latency = 6;
      younger.latency = across ? 6 : 8;
      wait_quiet();
      read_conflicts(replays, conflicts);
      wait_credits(4);
      void'(push(older, younger));
      wait_quiet();
      expect_conflicts(replays, conflicts, across ? 0 : 1, across ? 0 : 1, across ? 0 : 1, "two reads of one bank");
    end

    phase("two reads of one bank behind a full queue");
    for (int trial = 0; trial < 8; trial++) begin
      uop_t mark;
      uop_t older;
      uop_t younger;
      uop_t fill[4];
      int lane_old;
      int bank;
      longint n;
      lane_old = 2 * (trial % 2) + (trial / 2) % 2;
      bank = $urandom % 4;
      mark = marker(fresh(lane_old ^ 2), {$urandom, $urandom});
      older = with_latency(op_ri(fresh(lane_old), old(bank, 3), $urandom, 6'($urandom % 10)), 6);
      younger = with_latency(op_ri(fresh(lane_old ^ 1), old(bank, 9), $urandom, FN_XOR), 8);
      wait_quiet();
      read_conflicts(replays, conflicts);
      wait_credits(depth - 1);
      void'(push(mark));

      // park waiting entries below the pair, the last ones on the younger lane
      for (int g = 0; g < (depth - 6) / 4; g++) begin
        for (int l = 0; l < 4; l++) fill[l] = op_ri(fresh(l), mark.dst, $urandom, 6'($urandom % 10));
        void'(push(fill[0], fill[1], fill[2], fill[3]));
      end
      fill[0] = op_ri(fresh(lane_old ^ 1), mark.dst, $urandom, FN_AND);
      fill[1] = op_ri(fresh(lane_old ^ 3), mark.dst, $urandom, FN_OR);
      void'(push(fill[0], fill[1]));
      n = push(older, younger);
      rename.place_load(n + 16, $urandom % 2, mark.dst, mark.load_data);
      wait_quiet();
    end

    phase("same-bank pair loses its first read to an older pick");
    for (int cluster = 0; cluster < 2; cluster++) begin
      uop_t older;
      uop_t pair;
      uop_t near;
      uop_t far;
      int lane_a;
      int lane_b;
      int bank;
      lane_a = 2 * cluster;
      lane_b = lane_a + 1;
      bank = (lane_a + 2) % 4;
      older = with_latency(op_rr(fresh(lane_a), old(bank, 1), old((bank + 1) % 4), FN_ADD), 6);
      pair = with_latency(op_rr(fresh(lane_b), old(bank, 4), old(bank, 6), FN_SUB), 9);
      near = with_latency(op_ri(fresh(lane_a), pair.dst, $urandom, FN_XOR), 9);
      far = with_latency(op_ri(fresh(lane_a ^ 2), pair.dst, $urandom, FN_OR), 10);
      wait_quiet();
      read_conflicts(replays, conflicts);
      wait_credits(8);
      void'(push(older, pair));
      void'(push(near, far));
      wait_quiet();
      expect_conflicts(replays, conflicts, 1, 2, 2, "pair first read lost");
    end

    phase("second read of a pair loses to an older entry");
    for (int cluster = 0; cluster < 2; cluster++) begin
      uop_t load_marker;
      uop_t older;
      uop_t pair;
      uop_t near;
      uop_t far;
      int lane_a;
      int lane_b;
      int bank;
      longint n;
      lane_a = 2 * cluster + 1;
      lane_b = 2 * cluster;
      bank = (lane_a + 1) % 4;
      load_marker = marker(fresh(lane_a), {$urandom, $urandom});
      older = with_latency(op_rr(fresh(lane_a), load_marker.dst, old(bank, 2), FN_ADD), 8);
      pair = with_latency(op_rr(fresh(lane_b), old(bank, 5), old(bank, 8), FN_AND), 10);
      near = with_latency(op_ri(fresh(lane_a), pair.dst, $urandom, FN_XOR), 10);
      far = with_latency(op_ri(fresh(lane_a ^ 2), pair.dst, $urandom, FN_SLL), 11);
      wait_quiet();
      read_conflicts(replays, conflicts);
      wait_credits(8);
      void'(push(load_marker));
      void'(push(older));
      n = push(pair);
      void'(push(near, far));
      rename.place_load(n + 1, $urandom % 2, load_marker.dst, load_marker.load_data);
      wait_quiet();
      expect_conflicts(replays, conflicts, 2, 3, 3, "pair second read lost");
    end

    phase("older pair second read beats a younger pick");
    for (int cluster = 0; cluster < 2; cluster++) begin
      uop_t pair;
      uop_t younger;
      int lane_a;
      int lane_b;
      int bank;
      lane_b = 2 * cluster;
      lane_a = lane_b + 1;
      bank = $urandom % 4;
      pair = with_latency(op_rr(fresh(lane_b), old(bank, 10), old(bank, 11), FN_SLT), 7);
      younger = with_latency(op_rr(fresh(lane_a), old(bank, 12), old((bank + 1) % 4), FN_SLTU), 8);
      wait_quiet();
      read_conflicts(replays, conflicts);
      wait_credits(8);
      void'(push(pair));
      void'(push(younger));
      wait_quiet();
      expect_conflicts(replays, conflicts, 1, 2, 2, "pair second read kept");
    end

    phase("kill cascades");
    for (int trial = 0; trial < 16; trial++) begin
      uop_t older;
      uop_t victim;
      uop_t first;
      uop_t second;
      uop_t third;
      int cluster;
      int bank;
      cluster = trial % 2;
      bank = $urandom % 4;
      older = op_ri(fresh(2 * cluster), old(bank), $urandom, FN_ADD);
      victim = op_ri(fresh(2 * cluster + 1), old(bank), $urandom, FN_SUB);
      first = op_ri(fresh(2 * cluster), victim.dst, $urandom, FN_XOR);
      second = op_ri(fresh(2 * cluster + 1), first.dst, $urandom, FN_OR);
      third = op_rr(fresh((2 * cluster) ^ 2), second.dst, victim.dst, FN_ADD);
      wait_quiet();
      wait_credits(8);
      void'(push(older, victim));
      if (trial % 4 == 1) push_gap(1);
      void'(push(first));
      void'(push(second, third));
      wait_quiet();
    end

    phase("oldest entry against a stream of same-bank pairs");
    for (int trial = 0; trial < 4; trial++) begin
      uop_t mark;
      uop_t oldest;
      int lane_old;
      int lane_pair;
      int lane_load;
      int bank;
      longint n;
      longint r;
      lane_old = 2 * (trial % 2) + trial / 2;
      lane_pair = lane_old ^ 1;
      lane_load = (trial < 2) ? lane_old : (lane_old ^ 2);
      bank = (lane_load + 1 + $urandom % 3) % 4;
      mark = marker(fresh(lane_load), {$urandom, $urandom});
      oldest = op_rr(fresh(lane_old), mark.dst, old(bank, 15), FN_ADD);
      wait_quiet();
      wait_credits(16);
      void'(push(mark));
      n = push(oldest);
      for (int k = 0; k < 12; k++) begin
        int first;
        int second;
        first = $urandom % 15;
        second = (first + 1 + $urandom % 14) % 15;
        void'(push(op_rr(fresh(lane_pair), old(bank, first), old(bank, second), 6'($urandom % 10))));
      end
      r = n + 4 + $urandom % 4;
      rename.script[1].slot[0].latency = int'(r + 5 + cluster_delay(lane_load, lane_old) - n);
      rename.place_load(r, $urandom % 2, mark.dst, mark.load_data);
      wait_quiet();
    end

    phase("one lane fills the queue");
    for (int lane = 0; lane < 4; lane++) begin
      uop_t mark;
      longint last;
      mark = marker(fresh(lane ^ 2), {$urandom, $urandom});
      wait_quiet();
      wait_credits(depth);
      void'(push(mark));
      for (int k = 1; k < depth; k++) begin
        uop_t u;
        u = op_ri(fresh(lane), mark.dst, $urandom, 6'($urandom % 10));
        if (k % 3 == 0) u = op_rr(fresh(lane), mark.dst, old(lane ^ 1), 6'($urandom % 10));
        last = push(u);
      end
      rename.place_load(last + 3, $urandom % 2, mark.dst, mark.load_data);
      wait_quiet();
    end

    phase("forward progress under bank pressure");
    rename.p_pair = 40;
    rename.p_dep = 60;
    for (int bank = 0; bank < 4; bank++) begin
      rename.bank_bias = bank;
      random_traffic(500);
    end
    rename.bank_bias = -1;
    wait_quiet();
    check_counters("after bank pressure");
    read_conflicts(replays, conflicts);
    if (conflicts < board.pairs) fail($sformatf("CNT_BANK_CONFLICT %0d below %0d completed pairs", conflicts, board.pairs));
  endtask

  // Load returns
  task automatic test_loads();
    longint replays;
    longint conflicts;

    init_registers();

    phase("loads on both ports with waiting dependents");
    for (int trial = 0; trial < 12; trial++) begin
      int bank[2];
      uop_t marks[2];
      uop_t users[4];
      int lanes[4];
      longint at[4];
      longint r;
      bit distinct;
      bank[0] = trial % 4;
      bank[1] = (bank[0] + 1 + trial / 4) % 4;
      for (int k = 0; k < 2; k++) begin
        marks[k] = marker(fresh(bank[k]), {$urandom, $urandom});
        lanes[2 * k] = bank[k] ^ 1;
        lanes[2 * k + 1] = bank[k] ^ 2;
        users[2 * k] = op_ri(fresh(lanes[2 * k]), marks[k].dst, $urandom, 6'($urandom % 10));
        users[2 * k + 1] = op_ri(fresh(lanes[2 * k + 1]), marks[k].dst, $urandom, 6'($urandom % 10));
      end
      wait_quiet();
      wait_credits(8);
      void'(push(marks[0], marks[1]));
      for (int k = 0; k < 4; k++) at[k] = push(users[k]);
      r = at[3] + 1 + $urandom % 6;
      rename.place_load(r, 0, marks[0].dst, marks[0].load_data);
      rename.place_load(r, 1, marks[1].dst, marks[1].load_data);
      for (int k = 0; k < 4; k++) rename.script[k + 1].slot[0].latency = int'(r + 5 + cluster_delay(bank[k / 2], lanes[k]) - at[k]);
      wait_quiet();
    end

    phase("dependents of loads in every bypass window");
    for (int load_lane = 0; load_lane < 4; load_lane++)
      for (int user_lane = 0; user_lane < 4; user_lane++)
        for (int gap = -1; gap < 6; gap++) begin
          uop_t mark;
          uop_t user;
          longint r;
          int d;
          d = cluster_delay(load_lane, user_lane);
          mark = marker(fresh(load_lane), {$urandom, $urandom});
          user = op_rr(fresh(user_lane), mark.dst, old((load_lane + 1) % 4), 6'($urandom % 10));
          user.latency = (5 + d - gap > 6) ? 5 + d - gap : 6;
          wait_quiet();
          wait_credits(4);
          void'(push(mark));
          push_gap(2);
          r = cycle + 1 + rename.script.size() + 1;
          if (gap >= 0) push_gap(gap + 1);
          void'(push(user));
          rename.place_load(r, $urandom % 2, mark.dst, mark.load_data);
          wait_quiet();
        end

    phase("lane hold by a load");
    for (int lane = 0; lane < 4; lane++) begin
      uop_t mark;
      uop_t held;
      uop_t free_lane;
      longint n;
      mark = marker(fresh(lane), {$urandom, $urandom});
      held = with_latency(op_rr(fresh(lane), old((lane + 1) % 4), old((lane + 2) % 4), FN_ADD), 7);
      free_lane = with_latency(op_rr(fresh(lane ^ 1), old((lane + 3) % 4, 1), old(lane, 1), FN_OR), 6);
      wait_quiet();
      read_counter(RA_CNT_LOAD_HOLD, replays);
      wait_credits(4);
      void'(push(mark));
      push_gap(2);
      n = push(held, free_lane);
      rename.place_load(n + 1, 1, mark.dst, mark.load_data);
      wait_quiet();
      read_counter(RA_CNT_LOAD_HOLD, conflicts);
      if (conflicts - replays != 1) fail($sformatf("CNT_LOAD_HOLD rose by %0d for one load", conflicts - replays));
    end

    phase("loads lined up with same-bank pairs");
    for (int lane = 0; lane < 4; lane++) begin
      uop_t mark;
      uop_t pair;
      uop_t near;
      uop_t far;
      longint n;
      int bank;
      bank = (lane + 1 + $urandom % 3) % 4;
      mark = marker(fresh(lane), {$urandom, $urandom});
      pair = with_latency(op_rr(fresh(lane), old(bank, 13), old(bank, 14), FN_SRA), 8);
      near = with_latency(op_ri(fresh(lane ^ 1), pair.dst, $urandom, FN_ADD), 8);
      far = with_latency(op_ri(fresh(lane ^ 2), pair.dst, $urandom, FN_SRL), 9);
      wait_quiet();
      read_conflicts(replays, conflicts);
      wait_credits(8);
      void'(push(mark));
      push_gap(2);
      n = push(pair);
      void'(push(near, far));
      rename.place_load(n + 2, $urandom % 2, mark.dst, mark.load_data);
      wait_quiet();
      expect_conflicts(replays, conflicts, 0, 1, 1, "pair against a load");
    end

    phase("same-bank pair against a load every second cycle");
    for (int lane = 0; lane < 4; lane++) begin
      uop_t pair;
      longint n;
      longint issued;
      longint holds_before;
      longint holds_after;
      int bank;
      int first;
      int second;
      bank = $urandom % 4;
      first = $urandom % 16;
      second = (first + 1 + $urandom % 15) % 16;
      pair = with_latency(op_rr(fresh(lane), old(bank, first), old(bank, second), FN_ADD), 8);
      wait_quiet();
      read_conflicts(replays, conflicts);
      read_counter(RA_CNT_LOAD_HOLD, holds_before);
      wait_credits(8);
      issued = board.issues[lane];

      // send the pair, then 30 markers on its lane, each load returned on port 0 a cycle later
      n = push(pair);
      for (int k = 0; k < 30; k++) begin
        uop_t mark;
        mark = marker(fresh(lane), {$urandom, $urandom});
        void'(push(mark));
        push_gap(1);
        rename.place_load(n + 2 * k + 2, 0, mark.dst, mark.load_data);
      end

      // check the deadline while the loads still run
      // The hold in n+3 delays the first read to n+4, so the pair is on the buses in n+8.
      while (cycle < n + 8) @(cycle_done);
      if (board.issues[lane] == issued)
        fail($sformatf("lane %0d: same-bank pair sent in cycle %0d not on the buses by cycle %0d (n+8) %s", lane, n,
                       n + 8, "with a load every second cycle on its lane"));

      // check the counters
      wait_quiet();
      expect_conflicts(replays, conflicts, 0, 1, 1, "pair against a load every second cycle");
      read_counter(RA_CNT_LOAD_HOLD, holds_after);
      if (holds_after - holds_before != 30)
        fail($sformatf("lane %0d: CNT_LOAD_HOLD rose by %0d for 30 loads", lane, holds_after - holds_before));
    end

    phase("cross-cluster chains through loads");
    for (int trial = 0; trial < 16; trial++) begin
      uop_t mark;
      uop_t first;
      uop_t second;
      longint r;
      longint at_first;
      longint at_second;
      int load_lane;
      int lane_first;
      int lane_second;
      load_lane = $urandom % 4;
      lane_first = load_lane ^ 2;
      lane_second = (trial % 2 == 0) ? load_lane : (load_lane ^ 1);
      mark = marker(fresh(load_lane), {$urandom, $urandom});
      first = op_ri(fresh(lane_first), mark.dst, $urandom, 6'($urandom % 10));
      second = op_rr(fresh(lane_second), first.dst, mark.dst, 6'($urandom % 10));
      wait_quiet();
      wait_credits(8);
      void'(push(mark));
      at_first = push(first);
      at_second = push(second);
      r = at_second + 1 + $urandom % 4;
      rename.script[1].slot[0].latency = int'(r + 7 - at_first);
      rename.script[2].slot[0].latency = int'(r + 9 - at_second);
      rename.place_load(r, $urandom % 2, mark.dst, mark.load_data);
      wait_quiet();
    end

    phase("marker and its dependents in one group");
    for (int trial = 0; trial < 8; trial++) begin
      uop_t mark;
      uop_t near;
      uop_t far;
      int load_lane;
      longint n;
      longint r;
      load_lane = trial % 4;
      mark = marker(fresh(load_lane), {$urandom, $urandom});
      near = op_ri(fresh(load_lane ^ 1), mark.dst, $urandom, 6'($urandom % 10));
      far = op_rr(fresh(load_lane ^ 2), old(load_lane ^ 3), mark.dst, 6'($urandom % 10));
      wait_quiet();
      wait_credits(4);
      n = push(mark, near, far);
      r = n + 1 + trial / 4;
      rename.script[0].slot[1].latency = int'(r + 6 - n);
      rename.script[0].slot[2].latency = int'(r + 7 - n);
      rename.place_load(r, $urandom % 2, mark.dst, mark.load_data);
      wait_quiet();
    end

    phase("dependent dispatched in the load's broadcast cycle");
    for (int trial = 0; trial < 8; trial++) begin
      uop_t mark;
      uop_t user;
      int load_lane;
      int user_lane;
      longint r;
      load_lane = trial % 4;
      user_lane = (trial < 4) ? (load_lane ^ 2) : (load_lane ^ 1);
      mark = marker(fresh(load_lane), {$urandom, $urandom});
      user = op_ri(fresh(user_lane), mark.dst, $urandom, FN_ADD);
      user.latency = 5 + cluster_delay(load_lane, user_lane);
      wait_quiet();
      wait_credits(4);
      void'(push(mark));
      push_gap(2);
      r = push(user);
      rename.place_load(r, $urandom % 2, mark.dst, mark.load_data);
      wait_quiet();
    end

    phase("two loads to one bank");
    begin
      uop_t first;
      uop_t second;
      uop_t user;
      longint r;
      bit [63:0] lost;
      int bank;
      bank = $urandom % 4;
      first = marker(fresh(bank), {$urandom, $urandom});
      second = marker(fresh(bank), {$urandom, $urandom});
      user = op_ri(fresh(bank ^ 3), second.dst, $urandom, FN_XOR);
      lost = ~second.load_data;
      wait_quiet();
      wait_credits(8);
      void'(push(first));
      void'(push(second));
      r = push(user) + 2;
      rename.place_load(r, 0, first.dst, first.load_data);
      rename.place_load(r, 1, second.dst, lost);
      rename.place_load(r + 12, $urandom % 2, second.dst, second.load_data);
      rename.script[2].slot[0].latency = 12 + 2 + 5 + cluster_delay(bank, bank ^ 3);
      wait_quiet();
      expect_reg(RA_ERROR_CAUSE, 32'(rename.error_cause), "two loads to one bank");
      write_reg(RA_ERROR_CAUSE, 32'd3);
      expect_reg(RA_ERROR_CAUSE, 32'(rename.error_cause), "ERROR_CAUSE after clearing other bits");
      write_reg(RA_ERROR_CAUSE, 32'd4);
      rename.error_cause[2:0] = 3'd0;
      expect_reg(RA_ERROR_CAUSE, 32'd0, "ERROR_CAUSE after clearing bit 2");
    end

    phase("random traffic with many loads");
    rename.p_load = 40;
    rename.load_delay_max = 12;
    rename.p_load_error = 5;
    random_traffic(2000);
    wait_quiet();
    check_counters("after load traffic");
  endtask

  // Credits, entry limit and protocol errors
  task automatic test_credits();
    int limits[10];
    bit [31:0] value;

    init_registers();

    phase("limit changes under traffic");
    limits = '{0, 1, 2, 5, 8, 16, depth - 1, depth, depth + 3, 255};
    rename.mode = GEN_RANDOM;
    for (int k = 0; k < 14; k++) begin
      set_limit(limits[$urandom % 10]);
      expect_reg(RA_ENTRY_LIMIT, 32'(entry_limit), "ENTRY_LIMIT read back");
      rename.mode = GEN_RANDOM;
      wait_cycles(40 + $urandom % 200);
    end

    phase("limit zero lets rename drain");
    set_limit(0);
    rename.mode = GEN_RANDOM;
    while (rename.held > 0) @(cycle_done);
    wait_quiet();
    wait_cycles(20);
    expect_reg(RA_STATUS, 32'd1, "STATUS with nothing outstanding");
    set_limit(depth);
    wait_credits(depth);
    expect_reg(RA_STATUS, 32'd0, "STATUS with credits held by rename");

    phase("two micro-ops for one lane");
    for (int trial = 0; trial < 4; trial++) begin
      uop_t kept;
      uop_t twin;
      uop_t user;
      int lane;
      lane = trial;
      kept = with_latency(op_rr(fresh(lane), old((lane + 1) % 4), old((lane + 2) % 4), FN_ADD), 6);
      twin = rename.junk_uop(lane);
      twin.dst = 8'(old(lane, 0));
      twin.dst_write = 1'b1;
      twin.load = trial[0];
      user = with_latency(op_ri(fresh(lane ^ 1), twin.dst, $urandom, FN_OR), 6);
      wait_quiet();
      wait_credits(4);
      void'(push(kept, twin));
      push_gap(1);
      void'(push(user));
      wait_quiet();
      expect_reg(RA_ERROR_CAUSE, 32'(rename.error_cause), "two micro-ops for one lane");
    end
    write_reg(RA_ERROR_CAUSE, 32'd0);
    expect_reg(RA_ERROR_CAUSE, 32'(rename.error_cause), "ERROR_CAUSE after writing 0");
    write_reg(RA_ERROR_CAUSE, 32'd2);
    rename.error_cause[2:0] = 3'd0;
    expect_reg(RA_ERROR_CAUSE, 32'd0, "ERROR_CAUSE after clearing bit 1");

    phase("dispatch beyond the credits held");
    set_limit(2);
    rename.mode = GEN_RANDOM;
    while (rename.held > 2) @(cycle_done);
    wait_quiet();
    wait_credits(2);
    wait_cycles(10);
    if (rename.held != 2) fail($sformatf("rename holds %0d credits with ENTRY_LIMIT 2", rename.held));
    begin
      uop_t a;
      uop_t b;
      uop_t c;
      uop_t d;
      a = op_ri(fresh(0), old(1), $urandom, FN_ADD);
      b = op_ri(fresh(1), old(2), $urandom, FN_ADD);
      c = rename.junk_uop(2);
      void'(push(a, b, c, none(), 1'b1));
      wait_quiet();
      expect_reg(RA_ERROR_CAUSE, 32'd1, "dispatch beyond credits");
      wait_credits(2);
      a = op_ri(fresh(3), old(1), $urandom, FN_ADD);
      b = rename.junk_uop(3);
      c = rename.junk_uop(0);
      d = rename.junk_uop(1);
      void'(push(a, b, c, d, 1'b1));
      wait_quiet();
      expect_reg(RA_ERROR_CAUSE, 32'd3, "both dispatch errors in one group");
      expect_reg(RA_CNT_PROTOCOL_ERROR, 32'(rename.protocol_errors), "protocol errors");
      write_reg(RA_ERROR_CAUSE, 32'd7);
      rename.error_cause[2:0] = 3'd0;
    end
    set_limit(depth);

    phase("first credits after a core reset");
    rename.mode = GEN_RANDOM;
    wait_cycles(100);
    core_reset(8);
    wait_out_of_reset();
    init_registers();

    phase("random traffic with limit changes and protocol errors");
    rename.p_dup = 20;
    rename.p_nocredit = 200;
    for (int k = 0; k < 8; k++) begin
      set_limit(limits[$urandom % 10]);
      rename.mode = GEN_RANDOM;
      wait_cycles(100 + $urandom % 200);
    end
    set_limit(depth);
    wait_quiet();
    check_counters("after credit traffic");
    read_reg(RA_ENTRY_LIMIT, value);
    if (value != depth) fail($sformatf("ENTRY_LIMIT reads %0d", value));
  endtask

  // Register port
  task automatic test_regport();
    bit [31:0] patterns[4];
    bit [15:0] aliases[5];
    bit [15:0] unmapped[32];
    bit [15:0] read_only[5];
    bit [31:0] value;
    longint low;
    longint high;

    patterns = '{32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555, 32'hFFFF_FFFF};
    aliases = '{16'h800C, 16'h008C, 16'h040C, 16'h000D, 16'h000E};
    read_only = '{RA_CONFIG, RA_STATUS, RA_BIST_STATUS, RA_BIST_SIGNATURE_LO, RA_BIST_SIGNATURE_HI};

    phase("every register after reset");
    expect_reg(RA_CONFIG, config_word(depth), "CONFIG");
    expect_reg(RA_STATUS, 32'd0, "STATUS with credits held");
    expect_reg(RA_BIST_CONTROL, 32'd0, "BIST_CONTROL");
    expect_reg(RA_BIST_SIGNATURE_LO, 32'd0, "BIST_SIGNATURE_LO");
    expect_reg(RA_BIST_SIGNATURE_HI, 32'd0, "BIST_SIGNATURE_HI");
    check_counters("after reset");

    phase("mapped accesses leave ERROR_CAUSE bit 3 clear");
    for (int addr = 0; addr <= 16'h004C; addr += 4) begin
      if (!register_mapped(16'(addr))) continue;
      read_reg(16'(addr), value);
      expect_cause(1'b0, $sformatf("ERROR_CAUSE after reading %h", 16'(addr)));
    end
    foreach (read_only[i]) begin
      write_reg(read_only[i], $urandom);
      expect_cause(1'b0, $sformatf("ERROR_CAUSE after writing read-only %h", read_only[i]));
    end
    write_reg(RA_BIST_CONTROL, 32'hFFFF_FFFE);
    write_reg(RA_ENTRY_LIMIT, 32'(depth));
    write_reg(RA_CNT_REPLAY, 32'd0);
    write_reg(RA_ERROR_CAUSE, 32'hFFFF_FFF7);
    expect_cause(1'b0, "ERROR_CAUSE after mapped writes");

    // Clear bit 3 in four ways, and once go straight on to the next unmapped access
    phase("unmapped accesses set ERROR_CAUSE bit 3");
    unmapped = '{16'h0034, 16'h0038, 16'h003C, 16'h0050, 16'h0054, 16'h0058, 16'h007C, 16'h0100, 16'hFFFC,
                 16'h0001, 16'h0002, 16'h0003, 16'h0005, 16'h0006, 16'h000D, 16'h0013, 16'h0041, 16'h004E, 16'h004F,
                 16'h0080, 16'h0084, 16'h008C, 16'h0104, 16'h0204, 16'h0404, 16'h0804, 16'h1004, 16'h2004, 16'h4004,
                 16'h8000, 16'h8004, 16'h800C};
    foreach (unmapped[i]) begin
      for (int write = 0; write < 2; write++) begin
        string what;
        what = $sformatf("%s %h", write ? "write to" : "read of", unmapped[i]);
        unmapped_access(write[0], unmapped[i]);
        expect_cause(1'b1, {"ERROR_CAUSE after a ", what});
        case ((2 * i + write) % 4)
          0: begin
            write_reg(RA_ERROR_CAUSE, 32'h8);
            expect_cause(1'b0, {"ERROR_CAUSE cleared after a ", what});
          end
          1: begin
            write_reg(RA_ERROR_CAUSE, 32'h0);
            expect_cause(1'b1, {"ERROR_CAUSE after writing 0 to it, ", what});
            write_reg(RA_ERROR_CAUSE, 32'h7);
            expect_cause(1'b1, {"ERROR_CAUSE after writing 7 to it, ", what});
            write_reg(RA_ERROR_CAUSE, 32'h8);
          end
          2: begin
            write_reg(RA_ERROR_CAUSE, 32'hFFFF_FFFF);
            expect_cause(1'b0, {"ERROR_CAUSE cleared by ones after a ", what});
          end
          default: begin
            write_reg(RA_ERROR_CAUSE, 32'hFFFF_FFF7);
            expect_cause(1'b1, {"ERROR_CAUSE after writing ones but bit 3, ", what});
            write_reg(RA_ERROR_CAUSE, {28'($urandom), 4'h8});
            expect_cause(1'b0, {"ERROR_CAUSE cleared by bit 3 with high bits after a ", what});
          end
        endcase
      end
    end
    unmapped_access(1'b1, 16'h0844);
    expect_cause(1'b1, "ERROR_CAUSE after the last unmapped access");
    expect_reg(RA_CONFIG, config_word(depth), "CONFIG after writes");
    expect_reg(RA_ENTRY_LIMIT, 32'(depth), "ENTRY_LIMIT after writes elsewhere");
    expect_reg(RA_BIST_STATUS, 32'd0, "BIST_STATUS after writes");
    expect_reg(RA_BIST_SIGNATURE_LO, 32'd0, "BIST_SIGNATURE_LO after writes");
    expect_reg(RA_BIST_SIGNATURE_HI, 32'd0, "BIST_SIGNATURE_HI after writes");
    expect_reg(RA_CNT_PROTOCOL_ERROR, 32'd0, "CNT_PROTOCOL_ERROR after unmapped accesses");
    check_counters("after writes to other addresses");

    phase("entry limit values");
    for (int i = 0; i < 20; i++) begin
      int v;
      v = (i == 0) ? 255 : ((i == 1) ? depth + 1 : int'($urandom % 40));
      set_limit(v);
      expect_reg(RA_ENTRY_LIMIT, 32'(entry_limit), "ENTRY_LIMIT");
    end
    set_limit(depth);

    phase("traffic and counters");
    init_registers();
    random_traffic(800);
    wait_quiet();
    check_counters("after traffic");
    expect_cause(1'b1, "ERROR_CAUSE bit 3 kept through traffic");
    write_reg(RA_ERROR_CAUSE, 32'h8);
    expect_cause(1'b0, "ERROR_CAUSE bit 3 cleared after traffic");

    phase("counter bit patterns");
    for (int k = 0; k < 9; k++) begin
      bit [15:0] addr;
      addr = RA_CNT_CYCLES + 16'(4 * k);
      foreach (patterns[i]) begin
        if (k == 0) begin
          write_cycles(patterns[i]);
          read_reg(addr, value);
          check_cycles(value, "CNT_CYCLES pattern");
        end else begin
          write_reg(addr, patterns[i]);
          expect_reg(addr, patterns[i], "counter pattern");
        end
      end
    end
    for (int l = 0; l < LANES; l++) board.issues[l] = 32'hFFFF_FFFF;
    rename.load_holds = 32'hFFFF_FFFF;
    rename.protocol_errors = 32'hFFFF_FFFF;

    phase("error cause cleared in the cycle of a new error");
    begin
      uop_t mark;
      longint r;
      bit [31:0] written;
      mark = marker(fresh(2), {$urandom, $urandom});
      wait_credits(1);
      r = push(mark) + 2;
      rename.place_load(r, 0, mark.dst, mark.load_data);
      rename.place_load(r, 1, {2'd2, 6'($urandom)}, {$urandom, $urandom});
      wait_quiet();
      expect_reg(RA_ERROR_CAUSE, 32'd4, "ERROR_CAUSE after two loads to one bank");
      set_limit(0);
      rename.mode = GEN_RANDOM;
      while (rename.held > 0) @(cycle_done);
      wait_quiet();

      // stream dispatches without credit up to the cycle of the clearing write
      error_stream_until = NEVER;
      error_stream = 1'b1;
      wait_cycles(5);
      write_reg(RA_ERROR_CAUSE, 32'd5);
      error_stream = 1'b0;
      wait_quiet();
      if (sample_exact) begin
        rename.error_cause[2:0] = 3'b001;
        expect_reg(RA_ERROR_CAUSE, 32'd1, "ERROR_CAUSE cleared in the cycle of a new error");
      end
      write_reg(RA_ERROR_CAUSE, 32'd1);
      rename.error_cause[2:0] = 3'b000;
      expect_reg(RA_ERROR_CAUSE, 32'd0, "ERROR_CAUSE after a clear without an error");
      expect_reg(RA_CNT_PROTOCOL_ERROR, 32'(rename.protocol_errors), "CNT_PROTOCOL_ERROR after the error stream");

      // a counter write wins over the events of its cycle
      error_stream_until = NEVER;
      error_stream = 1'b1;
      wait_cycles(5);
      written = $urandom;
      error_stream_extra = 5;
      write_reg(RA_CNT_PROTOCOL_ERROR, written);
      error_stream = 1'b0;
      error_stream_extra = 0;
      wait_quiet();
      if (sample_exact) begin
        rename.protocol_errors = written + 5;
        expect_reg(RA_CNT_PROTOCOL_ERROR, written + 5, "CNT_PROTOCOL_ERROR written in a cycle with an error");
      end else begin
        read_reg(RA_CNT_PROTOCOL_ERROR, value);
        rename.protocol_errors = value;
      end
      write_reg(RA_ERROR_CAUSE, 32'd7);
      rename.error_cause[2:0] = 3'b000;
      expect_cause(1'b0, "ERROR_CAUSE before an unmapped access among dispatch errors");

      // an unmapped access performed in a cycle that records a dispatch error
      error_stream_until = NEVER;
      error_stream = 1'b1;
      wait_cycles(5);
      error_stream_extra = 5;
      unmapped_access(1'b0, 16'h0050);
      error_stream = 1'b0;
      error_stream_extra = 0;
      wait_quiet();
      expect_reg(RA_ERROR_CAUSE, 32'h9, "ERROR_CAUSE after an unmapped access among dispatch errors");
      expect_reg(RA_CNT_PROTOCOL_ERROR, 32'(rename.protocol_errors),
                 "CNT_PROTOCOL_ERROR after an unmapped access among dispatch errors");
      write_reg(RA_ERROR_CAUSE, 32'd1);
      rename.error_cause[2:0] = 3'b000;
      expect_cause(1'b1, "ERROR_CAUSE after clearing bit 0 beside bit 3");
      write_reg(RA_ERROR_CAUSE, 32'h8);
      expect_cause(1'b0, "ERROR_CAUSE after clearing bit 3");
      set_limit(depth);
    end

    phase("counter writes");
    for (int l = 0; l < LANES; l++) begin
      value = $urandom;
      write_reg(RA_CNT_ISSUE0 + 16'(4 * l), value);
      board.issues[l] = value;
    end
    value = $urandom;
    write_reg(RA_CNT_LOAD_HOLD, value);
    rename.load_holds = value;
    value = $urandom;
    write_reg(RA_CNT_PROTOCOL_ERROR, value);
    rename.protocol_errors = value;
    value = $urandom;
    write_reg(RA_CNT_REPLAY, value);
    expect_reg(RA_CNT_REPLAY, value, "CNT_REPLAY written");
    value = $urandom;
    write_reg(RA_CNT_BANK_CONFLICT, value);
    expect_reg(RA_CNT_BANK_CONFLICT, value, "CNT_BANK_CONFLICT written");
    write_cycles(32'hFFFF_FF00);
    read_reg(RA_CNT_CYCLES, value);
    check_cycles(value, "CNT_CYCLES after a write");
    random_traffic(500);
    wait_quiet();
    for (int l = 0; l < LANES; l++)
      expect_reg(RA_CNT_ISSUE0 + 16'(4 * l), 32'(board.issues[l]), "CNT_ISSUE after a write");
    expect_reg(RA_CNT_LOAD_HOLD, 32'(rename.load_holds), "CNT_LOAD_HOLD after a write");

    phase("accesses meeting counter updates");
    record_completions = 1'b1;
    for (int trial = 0; trial < 12; trial++) begin
      int lane;
      longint write_low;
      longint write_high;
      longint read_low;
      longint read_high;
      longint expected_low;
      longint expected_high;
      bit [31:0] written;
      bit [31:0] seen;
      lane = trial % 4;
      for (int l = 0; l < LANES; l++) completions_at[l].delete();
      rename.mode = GEN_RANDOM;
      wait_cycles(50);
      written = $urandom;
      write_reg(RA_CNT_ISSUE0 + 16'(4 * lane), written);
      write_low = u_host.request_cycle;
      write_high = u_host.ack_cycle;
      wait_cycles(30);
      read_reg(RA_CNT_ISSUE0 + 16'(4 * lane), seen);
      read_low = u_host.request_cycle;
      read_high = u_host.ack_cycle;
      rename.mode = GEN_IDLE;
      wait_quiet();

      // issues confirmed after the write and before the read
      expected_low = 0;
      expected_high = 0;
      for (int i = 0; i < completions_at[lane].size(); i++) begin
        longint confirm;
        confirm = completions_at[lane][i] - 3;
        if (confirm > write_high && confirm < read_low) expected_low++;
        if (confirm > write_low && confirm < read_high) expected_high++;
      end
      if (longint'(seen - written) < expected_low || longint'(seen - written) > expected_high)
        fail($sformatf("CNT_ISSUE_%0d read %0d after writing %0d, expected %0d..%0d more", lane, seen, written,
                       expected_low, expected_high));
      expected_low = 0;
      expected_high = 0;
      for (int i = 0; i < completions_at[lane].size(); i++) begin
        longint confirm;
        confirm = completions_at[lane][i] - 3;
        if (confirm > write_high) expected_low++;
        if (confirm > write_low) expected_high++;
      end
      read_reg(RA_CNT_ISSUE0 + 16'(4 * lane), seen);
      if (longint'(seen - written) < expected_low || longint'(seen - written) > expected_high)
        fail($sformatf("CNT_ISSUE_%0d reads %0d after writing %0d, expected %0d..%0d more", lane, seen, written,
                       expected_low, expected_high));
      board.issues[lane] = seen;
    end
    record_completions = 1'b0;

    phase("error cause bits");
    begin
      uop_t a;
      uop_t twin;
      uop_t mark;
      longint r;
      a = op_ri(fresh(0), old(1), $urandom, FN_ADD);
      twin = rename.junk_uop(0);
      mark = marker(fresh(2), {$urandom, $urandom});
      unmapped_access(1'b0, 16'h0034);
      wait_credits(4);
      void'(push(a, twin));
      r = push(mark) + 2;
      rename.place_load(r, 0, mark.dst, mark.load_data);
      rename.place_load(r, 1, {2'd2, 6'($urandom)}, {$urandom, $urandom});
      wait_quiet();
      expect_reg(RA_ERROR_CAUSE, 32'hE, "ERROR_CAUSE after two errors and an unmapped access");
      expect_reg(RA_CNT_PROTOCOL_ERROR, 32'(rename.protocol_errors), "CNT_PROTOCOL_ERROR beside bit 3");

      // unmapped writes of ones near ERROR_CAUSE clear nothing
      foreach (aliases[i]) write_reg(aliases[i], 32'hFFFF_FFFF);
      expect_reg(RA_ERROR_CAUSE, 32'hE, "ERROR_CAUSE after writing ones to addresses near it");
      write_reg(RA_ERROR_CAUSE, 32'd2);
      expect_reg(RA_ERROR_CAUSE, 32'hC, "ERROR_CAUSE after clearing bit 1");
      write_reg(RA_ERROR_CAUSE, 32'h8);
      expect_reg(RA_ERROR_CAUSE, 32'h4, "ERROR_CAUSE after clearing bit 3 beside bit 2");
      unmapped_access(1'b1, 16'h0041);
      expect_reg(RA_ERROR_CAUSE, 32'hC, "ERROR_CAUSE bit 3 set again beside bit 2");
      write_reg(RA_ERROR_CAUSE, 32'hFFFF_FFF0);
      expect_reg(RA_ERROR_CAUSE, 32'hC, "ERROR_CAUSE after writing unused bits");
      write_reg(RA_ERROR_CAUSE, 32'hFFFF_FFF8);
      expect_reg(RA_ERROR_CAUSE, 32'h4, "ERROR_CAUSE after writing ones above bit 2");
      write_reg(RA_ERROR_CAUSE, 32'd4);
      rename.error_cause[2:0] = 3'd0;
      expect_reg(RA_ERROR_CAUSE, 32'd0, "ERROR_CAUSE cleared");
    end

    phase("accesses at random clock phases under traffic");
    rename.mode = GEN_RANDOM;
    for (int trial = 0; trial < 24; trial++) begin
      bit [15:0] addr;
      addr = 16'(4 * ($urandom % 20));
      if (trial % 4 == 3) unmapped_access(1'($urandom), random_unmapped());
      read_reg(addr, value);
      case (addr)
        RA_CONFIG: if (value != config_word(depth)) fail($sformatf("CONFIG reads %h under traffic", value));
        RA_ENTRY_LIMIT: if (value != depth) fail($sformatf("ENTRY_LIMIT reads %h under traffic", value));
        RA_STATUS: if (value[31:1] != 0) fail($sformatf("STATUS reads %h under traffic", value));
        RA_BIST_STATUS: if (value != 0) fail($sformatf("BIST_STATUS reads %h under traffic", value));
        16'h0034, 16'h0038, 16'h003C: if (value != 0) fail($sformatf("address %h reads %h", addr, value));
        RA_CNT_CYCLES: check_cycles(value, "CNT_CYCLES under traffic");
        default: ;
      endcase
    end
    wait_quiet();
    check_counters("after random phases");
  endtask

  // Resets
  task automatic test_resets();
    bit [31:0] value;

    phase("register access in capture mode, then shift");
    begin
      bit ok;
      set_limit(0);
      wait_quiet();

      // change the mode with every clock stopped
      clk_on = 1'b0;
      reg_clk_on = 1'b0;
      #20;
      test_mode = 1'b1;
      #5;
      test_clk_on = 1'b1;
      u_host.access(1'b0, RA_CONFIG, 32'd0, 1, value, ok);
      if (!ok || value != config_word(depth)) fail($sformatf("CONFIG reads %h in capture mode", value));
      u_host.access(1'b1, RA_CNT_REPLAY, 32'h5A5A_0F0F, 1, value, ok);
      u_host.access(1'b0, RA_CNT_REPLAY, 32'd0, 1, value, ok);
      if (!ok || value != 32'h5A5A_0F0F) fail($sformatf("CNT_REPLAY reads %h after a write in capture mode", value));

      // shift with the functional logic between the flops
      scan_en = 1'b1;
      repeat (16) @(posedge test_clk);
      scan_en = 1'b0;
      repeat (2) @(posedge test_clk);
      test_clk_on = 1'b0;
      #20;
      test_mode = 1'b0;
      #5;
      for (int l = 0; l < LANES; l++) begin
        res_seen[l] = 1'b0;
        cmp_seen[l] = 1'b0;
      end
      clk_on = 1'b1;
      reg_clk_on = 1'b1;
      fork
        core_reset(8);
        port_reset(5);
      join
      wait_port_ready();
      wait_out_of_reset();
      expect_reg(RA_ENTRY_LIMIT, 32'(depth), "ENTRY_LIMIT after test mode and both resets");
      expect_reg(RA_CNT_REPLAY, 32'd0, "CNT_REPLAY after test mode and both resets");
      expect_reg(RA_BIST_STATUS, 32'd0, "BIST_STATUS after test mode and both resets");
      check_counters("after test mode and both resets");
    end

    init_registers();

    phase("ERROR_CAUSE bit 3 through each reset alone while idle");
    unmapped_access(1'b0, 16'h0050);
    expect_cause(1'b1, "ERROR_CAUSE after an unmapped read");
    port_reset(5);
    wait_port_ready();
    expect_cause(1'b1, "ERROR_CAUSE bit 3 after a register-port reset while idle");
    core_reset(8);
    wait_out_of_reset();
    expect_cause(1'b0, "ERROR_CAUSE bit 3 after a core reset while idle");
    init_registers();

    phase("core reset in mid-traffic");
    for (int trial = 0; trial < 3; trial++) begin
      set_limit(20 + trial);
      rename.mode = GEN_RANDOM;
      wait_cycles(100 + $urandom % 200);
      unmapped_access(trial[0], random_unmapped());
      expect_cause(1'b1, "ERROR_CAUSE bit 3 before a core reset in mid-traffic");
      junk = 1'b1;
      core_reset(8);
      junk = 1'b0;
      wait_out_of_reset();
      expect_reg(RA_ENTRY_LIMIT, 32'(20 + trial), "ENTRY_LIMIT kept through a core reset");
      expect_reg(RA_BIST_STATUS, 32'd0, "BIST_STATUS after a core reset");
      check_counters("after a core reset");
      init_registers();
    end
    set_limit(depth);

    phase("dispatch and load in the first cycle out of reset");
    begin
      uop_t lost;
      rename.mode = GEN_RANDOM;
      wait_cycles(100);
      fork
        core_reset(8);
        begin
          while (rst_n) @(cycle_done);
          while (out_of_reset == NEVER) @(cycle_done);
          lost = rename.junk_uop(1);
          rename.script.delete();
          begin
            group_t g;
            g.slot[0] = lost;
            g.slot[1] = none();
            g.slot[2] = none();
            g.slot[3] = none();
            g.forced = 1'b1;
            g.at = out_of_reset;
            rename.script.push_back(g);
          end
          rename.place_load(out_of_reset, 0, 8'($urandom), {$urandom, $urandom});
        end
      join
      wait_out_of_reset();
      wait_quiet();
      expect_reg(RA_ERROR_CAUSE, 32'd1, "dispatch in the first cycle out of reset");
      check_counters("after a dispatch out of reset");
      write_reg(RA_ERROR_CAUSE, 32'd1);
      rename.error_cause[2:0] = 3'd0;
      init_registers();
    end

    phase("register-port reset in mid-traffic");
    for (int trial = 0; trial < 3; trial++) begin
      bit ok;
      set_limit(6 + trial);
      rename.mode = GEN_RANDOM;
      wait_cycles(50 + $urandom % 100);
      if (trial == 0) unmapped_access(1'b1, random_unmapped());
      port_reset(5);
      wait_port_ready();
      u_host.access(1'b0, RA_ENTRY_LIMIT, 32'd0, 0, value, ok);
      if (!ok || value != depth) fail($sformatf("ENTRY_LIMIT reads %0d right after a register-port reset", value));
      expect_cause(1'b1, "ERROR_CAUSE bit 3 kept through a register-port reset in mid-traffic");
      wait_cycles(100);
    end
    wait_quiet();
    check_counters("after register-port resets");

    phase("both resets together");
    begin
      bit ok;
      set_limit(10);
      rename.mode = GEN_RANDOM;
      wait_cycles(150);
      unmapped_access(1'b0, random_unmapped());
      fork
        core_reset(8);
        port_reset(5);
      join
      wait_port_ready();
      u_host.access(1'b0, RA_ENTRY_LIMIT, 32'd0, 0, value, ok);
      if (!ok || value != depth) fail($sformatf("ENTRY_LIMIT reads %0d after both resets", value));
      wait_out_of_reset();
      check_counters("after both resets");
      init_registers();
    end

    // Odd trials cut an unmapped write instead, which sets bit 3 at most once and surely if acknowledged
    phase("register-port reset in each cycle of a transfer");
    for (int k = 0; k < 10; k++) begin
      bit ok;
      bit [31:0] seen;
      bit [15:0] addr;
      if (k % 2 == 0) begin
        addr = RA_ENTRY_LIMIT;
        unmapped_access(1'b0, random_unmapped());
      end else begin
        addr = random_unmapped();
        write_reg(RA_ERROR_CAUSE, 32'h8);
      end
      fork
        u_host.access(1'b1, addr, 32'(4 + k), 1, seen, ok);
        begin
          @(posedge reg_req);
          repeat (k) @(negedge reg_clk);
          port_reset(5);
        end
      join
      wait_port_ready();
      u_host.access(1'b0, RA_CONFIG, 32'd0, 0, value, ok);
      if (!ok || value != config_word(depth)) fail($sformatf("CONFIG reads %h right after a register-port reset", value));
      expect_reg(RA_ENTRY_LIMIT, 32'(depth), "ENTRY_LIMIT after a register-port reset in a transfer");
      if (k % 2 == 0) begin
        expect_cause(1'b1, "ERROR_CAUSE bit 3 kept through a register-port reset in a transfer");
      end else begin
        read_reg(RA_ERROR_CAUSE, value);
        $display("unmapped write cut by a register-port reset in reg_clk cycle %0d: %s, bit 3 %0d", k,
                 rename.error_cause[CAUSE_UNMAPPED] ? "acknowledged" : "no acknowledge", value[CAUSE_UNMAPPED]);
        if (value[31:CAUSE_UNMAPPED + 1] != 0 || value[2:0] != rename.error_cause[2:0]
            || (rename.error_cause[CAUSE_UNMAPPED] && !value[CAUSE_UNMAPPED]))
          fail($sformatf("ERROR_CAUSE reads %h after an unmapped write cut by a register-port reset", value));
        rename.error_cause[CAUSE_UNMAPPED] = value[CAUSE_UNMAPPED];
      end
    end

    // Even trials read an unmapped address with bit 3 already set, and with the reset near the sampling edge,
    // so that bit 3 reads 1 after the reset only when the read waited for the reset to end.
    phase("core reset in each cycle of a transfer");
    for (int k = 0; k < 12; k++) begin
      bit ok;
      bit [31:0] seen;
      bit [15:0] addr;
      int delay;
      rename.mode = GEN_RANDOM;
      wait_cycles(20);
      addr = RA_CONFIG;
      delay = k * 7 + $urandom % 7;
      if (k % 2 == 0) begin
        unmapped_access(1'b1, random_unmapped());
        addr = random_unmapped();
        delay = k / 2 + $urandom % 5;
      end
      fork
        u_host.access(1'b0, addr, 32'd0, 1, seen, ok);
        begin
          @(posedge reg_req);
          repeat (delay) @(cycle_done);
          core_reset(8);
        end
      join
      if (!ok || seen != (addr == RA_CONFIG ? config_word(depth) : 32'd0))
        fail($sformatf("read of %h cut by a core reset returns %h", addr, seen));
      wait_out_of_reset();
      if (addr != RA_CONFIG) begin
        bit after;
        bit exact;
        longint done;
        done = performed();
        exact = sample_exact;
        after = done >= out_of_reset;
        read_reg(RA_ERROR_CAUSE, value);
        $display("unmapped read cut by a core reset performed in cycle %0d (%s), reset from %0d to %0d, bit 3 %0d",
                 done, exact ? "timed" : "not timed", reset_fall, out_of_reset, value[CAUSE_UNMAPPED]);
        if (value[31:CAUSE_UNMAPPED + 1] != 0 || value[2:0] != 3'd0
            || (exact && value[CAUSE_UNMAPPED] != after))
          fail($sformatf("ERROR_CAUSE reads %h after an unmapped read %s a core reset", value,
                         after ? "held through" : "performed before"));
        rename.error_cause[CAUSE_UNMAPPED] = value[CAUSE_UNMAPPED];
      end
      init_registers();
    end

    phase("access held through a core reset, performed in its first cycle out of reset");
    for (int k = 0; k < 12; k++) begin
      bit [31:0] seen;
      bit [15:0] addr;
      bit [31:0] expected;
      int limit;
      limit = (k == 1) ? 0 : depth;
      set_limit(limit);
      rename.mode = GEN_RANDOM;
      wait_cycles(30 + $urandom % 40);
      unmapped_access(1'b0, random_unmapped());
      case (k % 6)
        0: addr = RA_CNT_CYCLES;
        1: addr = RA_STATUS;
        2: addr = RA_ERROR_CAUSE;
        3: addr = RA_BIST_STATUS;
        4: addr = RA_CNT_PROTOCOL_ERROR;
        default: addr = random_unmapped();
      endcase

      // STATUS in R reads idle only when no credit is granted in R
      expected = (addr == RA_STATUS && limit == 0) ? 32'd1 : 32'd0;
      @(posedge reg_clk);
      wait_cycles(5 + k % 3);
      fork
        core_reset(8 + (k / 6) * 9);
        begin
          @(negedge rst_n);
          held_access(1'b0, addr, 32'd0, seen);
        end
      join
      if (!sample_exact || performed() != out_of_reset)
        fail($sformatf("access to %h held through a core reset performed in cycle %0d, first cycle out of reset %0d",
                       addr, performed(), out_of_reset));
      $display("register %h reads %h in cycle %0d, the first out of reset, limit %0d", addr, seen, performed(), limit);
      if (seen !== expected)
        fail($sformatf("register %h reads %h in the first cycle out of reset, expected %h", addr, seen, expected));
      wait_out_of_reset();
      expect_cause(!register_mapped(addr), $sformatf("ERROR_CAUSE after a read of %h held through a core reset", addr));
      if (limit == 0) set_limit(depth);
      init_registers();
    end
    set_limit(depth);

    phase("request held during a register-port reset");
    begin
      bit ok;
      fork
        port_reset(6);
        begin
          repeat (3) @(negedge reg_clk);
          u_host.raise(1'b0, RA_CONFIG, 32'd0);
          repeat (2) @(negedge reg_clk);
          u_host.lower();
        end
      join
      wait_port_ready();
      u_host.access(1'b0, RA_CONFIG, 32'd0, 0, value, ok);
      if (!ok || value != config_word(depth)) fail($sformatf("CONFIG reads %h after a request in reset", value));
    end

    phase("unmapped request raised in a register-port reset");
    begin
      bit [31:0] seen;
      write_reg(RA_ERROR_CAUSE, 32'h8);
      expect_cause(1'b0, "ERROR_CAUSE before an unmapped request in a register-port reset");
      fork
        port_reset(6);
        begin
          @(negedge reg_rst_n);
          #1;
          held_access(1'b0, 16'h2004, 32'd0, seen);
        end
      join
      if (seen != 32'd0) fail($sformatf("unmapped address 2004 reads %h after a register-port reset", seen));
      expect_cause(1'b1, "ERROR_CAUSE after an unmapped request held through a register-port reset");
    end

    // A core reset inside the port reset clears bit 3 after the first access, so only the access repeated from W
    // can set it again.
    phase("unmapped request performed, held through a register-port reset and performed again");
    begin
      int waited;
      wait_quiet();
      write_reg(RA_ERROR_CAUSE, 32'h8);
      expect_cause(1'b0, "ERROR_CAUSE before an unmapped request held through a register-port reset");
      u_host.hold_in_reset = 1'b1;
      u_host.raise(1'b1, 16'h003C, $urandom);
      waited = 0;
      while (reg_ack !== 1'b1) begin
        @(negedge reg_clk);
        if (++waited > 400) fail("unmapped request not acknowledged before the register-port reset");
      end
      fork
        port_reset(6);
        begin
          @(negedge reg_rst_n);
          wait_cycles(4);
          core_reset(8);
        end
      join
      waited = 0;
      while (reg_ack !== 1'b1) begin
        @(negedge reg_clk);
        if (++waited > 400) fail("unmapped request held through a register-port reset not acknowledged again");
      end
      u_host.lower();
      u_host.hold_in_reset = 1'b0;
      while (reg_ack !== 1'b0) begin
        @(negedge reg_clk);
        if (++waited > 800) fail("reg_ack stays high after an unmapped request held through a register-port reset");
      end
      wait_out_of_reset();
      expect_cause(1'b1, "ERROR_CAUSE after an unmapped request performed again from W");
      init_registers();
    end

    // The core side performs the request within the reg_clk cycle after the pulse, and the port reset must
    // still hide that acknowledge.
    phase("register-port reset pulse under a held request");
    for (int k = 0; k < 4; k++) begin
      bit [31:0] seen;
      fork
        port_reset_pulse(1.0, 0.5 + 0.5 * k);
        begin
          @(negedge reg_rst_n);
          #0.5;
          held_access(1'b0, RA_CONFIG, 32'd0, seen);
        end
      join
      repeat (8) @(negedge reg_clk);
      if (reg_ack !== 1'b0) fail($sformatf("reg_ack %b after a request cut by a port reset pulse", reg_ack));
      if (seen != config_word(depth))
        fail($sformatf("CONFIG reads %h through a register-port reset pulse", seen));
      expect_reg(RA_ENTRY_LIMIT, 32'(depth), "ENTRY_LIMIT after a register-port reset pulse");
    end

    phase("both resets in each cycle of a transfer");
    for (int k = 0; k < 10; k++) begin
      bit ok;
      bit [31:0] seen;
      set_limit(12);
      rename.mode = GEN_RANDOM;
      wait_cycles(20);

      // write the limit in force, so that only a write performed after the resets shows
      fork
        u_host.access(1'b1, RA_ENTRY_LIMIT, 32'd12, 1, seen, ok);
        begin
          @(posedge reg_req);
          repeat (k) @(negedge reg_clk);
          fork
            core_reset(8);
            port_reset(5);
          join
        end
      join
      wait_port_ready();
      wait_out_of_reset();
      u_host.access(1'b0, RA_ENTRY_LIMIT, 32'd0, 0, value, ok);
      if (!ok || value != depth) fail($sformatf("ENTRY_LIMIT reads %0d after both resets in a transfer", value));
      check_counters("after both resets in a transfer");
      init_registers();
    end

    phase("write held through both resets, performed once");
    for (int k = 0; k < 3; k++) begin
      bit [31:0] seen;
      bit [31:0] written;
      written = $urandom;
      rename.mode = GEN_RANDOM;
      wait_cycles(20);
      fork
        core_reset(8 + k * 30);
        port_reset(5);
        begin
          @(negedge reg_rst_n);
          #1;
          held_access(1'b1, RA_CNT_CYCLES, written, seen);
        end
      join
      wait_out_of_reset();
      if (!sample_exact) continue;
      if (performed() < out_of_reset || reg_cycle < port_reset_rise + 2)
        fail($sformatf("write held through both resets performed in cycle %0d, out of reset in %0d", performed(),
                       out_of_reset));
      cycles_base_low = longint'(written) - 1 - performed();
      cycles_base_high = cycles_base_low;
      read_reg(RA_CNT_CYCLES, value);
      check_cycles(value, "CNT_CYCLES written once through both resets");
      check_counters("after a write held through both resets");
      init_registers();
    end

    phase("traffic after the resets");
    init_registers();
    random_traffic(600);
    wait_quiet();
    check_counters("after the resets");
  endtask

  // Start BIST and fill the credit windows around it
  task automatic bist_start();
    longint request;
    longint ack;
    either_from[0] = cycle;
    either_to[0] = NEVER;
    write_reg(RA_BIST_CONTROL, 32'd1);
    request = u_host.request_cycle;
    ack = u_host.ack_cycle;
    either_from[0] = request + 1;
    either_to[0] = ack;
    zero_from = ack + 1;
    zero_to = request + CYCLES + 1;
    either_from[1] = request + CYCLES + 2;
    either_to[1] = ack + CYCLES + 2;
    bist_exact = sample_exact;
    bist_refused_from = NEVER;
    if (bist_exact) begin
      bist_started = performed();
      zero_from = bist_started + 1;
      zero_to = bist_started + CYCLES + 1;
      either_from = '{NEVER, NEVER};
      either_to = '{NEVER, NEVER};
      credit.patch_window(request, bist_started, 1'b0, 1'b0);
      credit.patch_window(bist_started + 1, cycle, 1'b1, 1'b0);
    end
  endtask

  // BIST_STATUS and the signature the model expects in cycle k of the run started in bist_started
  function automatic bit [31:0] bist_status_at(longint k);
    bit [31:0] status;
    bit failed;
    void'(bist.partial(bist.folds_before(k - bist_started - 1), failed));
    status = 32'd0;
    status[BS_BUSY] = k > bist_started && k <= bist_started + CYCLES;
    status[BS_DONE] = k > bist_started + CYCLES;
    status[BS_FAIL] = failed;
    status[BS_REFUSED] = k > bist_refused_from;
    return status;
  endfunction

  function automatic bit [63:0] bist_signature_at(longint k);
    bit failed;
    return bist.partial(bist.folds_before(k - bist_started - 1), failed);
  endfunction

  // Poll the status and both signature halves until the run is done, each against the model in its cycle
  task automatic bist_wait(output bit [31:0] status, input bit signatures = 1'b1);
    int polls;
    bit [31:0] half;
    polls = 0;
    forever begin
      read_reg(RA_BIST_STATUS, status);
      $display("BIST_STATUS %h in cycle %0d of the run%s", status, performed() - bist_started,
               (bist_exact && sample_exact) ? "" : " (not timed)");
      if (bist_exact && sample_exact && status !== bist_status_at(performed()))
        fail($sformatf("BIST_STATUS %h in cycle %0d of the run, model %h", status, performed() - bist_started,
                       bist_status_at(performed())));
      if (status[BS_DONE]) break;
      if (signatures) read_reg(polls[0] ? RA_BIST_SIGNATURE_HI : RA_BIST_SIGNATURE_LO, half);
      if (signatures && bist_exact && sample_exact) begin
        bit [63:0] expected;
        expected = bist_signature_at(performed());
        if (half !== (polls[0] ? expected[63:32] : expected[31:0]))
          fail($sformatf("BIST signature half %h in cycle %0d of the run, model %h", half,
                         performed() - bist_started, expected));
      end
      polls++;
      if (polls > 200) fail("BIST did not finish");
    end
  endtask

  task automatic bist_signature(output bit [63:0] signature);
    bit [31:0] low;
    bit [31:0] high;
    read_reg(RA_BIST_SIGNATURE_LO, low);
    read_reg(RA_BIST_SIGNATURE_HI, high);
    signature = {high, low};
  endtask

  task automatic reach_idle();
    wait_quiet();
    set_limit(0);
    core_reset(8);
    wait_out_of_reset();
    wait_cycles(4);
    expect_reg(RA_STATUS, 32'd1, "STATUS before BIST");
  endtask

  // Memory BIST passing
  task automatic test_bist();
    bit [31:0] status;
    bit [63:0] signature;
    bit [63:0] expected;
    bit fail_expected;

    expected = bist.signature(fail_expected);
    if (expected != 64'h6F0B_529B_15D0_A6ED || fail_expected) fail($sformatf("model signature %h", expected));

    init_registers();
    random_traffic(300);

    phase("start refused while credits are outstanding");
    rename.mode = GEN_RANDOM;
    write_reg(RA_BIST_CONTROL, 32'd1);
    expect_reg(RA_BIST_STATUS, 32'd8, "BIST_STATUS after a refused start");
    random_traffic(100);

    phase("reach idle");
    reach_idle();

    phase("BIST run with the limit raised and a register-port reset");
    bist_start();
    read_reg(RA_BIST_STATUS, status);
    if (status != 32'd1) fail($sformatf("BIST_STATUS %h after start", status));
    expect_reg(RA_STATUS, 32'd3, "STATUS during BIST");
    write_reg(RA_BIST_CONTROL, 32'd1);
    if (sample_exact) bist_refused_from = performed();
    expect_reg(RA_BIST_STATUS, 32'd9, "BIST_STATUS after a start while busy");
    set_limit(depth);
    expect_reg(RA_STATUS, 32'd3, "STATUS during BIST with the limit raised");
    @(cycle_done);
    void'(push(rename.junk_uop($urandom % 4), none(), none(), none(), 1'b1));
    port_reset(5);
    wait_port_ready();
    expect_reg(RA_STATUS, 32'd3, "STATUS during BIST after a register-port reset");
    bist_signature(signature);
    bist_wait(status);
    if (status != 32'hA) fail($sformatf("BIST_STATUS %h at the end", status));
    bist_signature(signature);
    if (signature != expected) fail($sformatf("BIST signature %h, model %h", signature, expected));
    wait_credits(1);
    expect_reg(RA_STATUS, 32'd0, "STATUS after BIST with credits granted");
    expect_reg(RA_ERROR_CAUSE, 32'd1, "ERROR_CAUSE after a dispatch during BIST");
    write_reg(RA_ERROR_CAUSE, 32'd1);
    rename.error_cause[2:0] = 3'd0;
    $display("BIST signature %h", signature);

    phase("traffic after BIST");
    wait_credits(depth);
    rename.regs.clear();
    init_registers();
    random_traffic(400);
    wait_quiet();
    check_counters("after BIST");

    phase("core reset aborts BIST");
    reach_idle();
    bist_start();
    wait_cycles(300);
    set_limit(depth);
    core_reset(8);
    wait_out_of_reset();
    expect_reg(RA_BIST_STATUS, 32'd0, "BIST_STATUS after an aborted run");
    bist_signature(signature);
    if (signature != 0) fail($sformatf("BIST signature %h after an aborted run", signature));
    expect_reg(RA_STATUS, 32'd0, "STATUS after an aborted run");
    init_registers();
    random_traffic(400);
    wait_quiet();
    check_counters("after an aborted BIST");

    phase("second BIST run");
    reach_idle();
    bist_start();
    bist_wait(status);
    if (status != 32'h2) fail($sformatf("BIST_STATUS %h at the end of the second run", status));
    bist_signature(signature);
    if (signature != expected) fail($sformatf("second BIST signature %h, model %h", signature, expected));
    set_limit(depth);
    rename.regs.clear();
    init_registers();
    random_traffic(200);

    phase("BIST start held through a core reset");
    for (int k = 0; k < 2; k++) begin
      bit [31:0] seen;
      wait_quiet();
      set_limit((k == 0) ? 0 : depth);
      @(posedge reg_clk);
      wait_cycles(5);
      fork
        core_reset(8);
        begin
          @(negedge rst_n);
          held_access(1'b1, RA_BIST_CONTROL, 32'd1, seen);
        end
      join
      wait_out_of_reset();
      if (!sample_exact || performed() != out_of_reset)
        fail($sformatf("BIST start held through a core reset performed in cycle %0d, out of reset in %0d",
                       performed(), out_of_reset));

      // the slice is idle in R only when no credit is granted in R
      if (k == 0) begin
        bist_exact = 1'b1;
        bist_started = performed();
        bist_refused_from = NEVER;
        zero_from = bist_started + 1;
        zero_to = bist_started + CYCLES + 1;
        credit.patch_window(bist_started + 1, cycle, 1'b1, 1'b0);
        bist_wait(status);
        if (status != 32'h2) fail($sformatf("BIST_STATUS %h after a start in the first cycle out of reset", status));
        bist_signature(signature);
        if (signature != expected) fail($sformatf("BIST signature %h after a start out of reset, model %h", signature,
                                                  expected));
        set_limit(depth);
        rename.regs.clear();
      end else begin
        expect_reg(RA_BIST_STATUS, 32'd8, "BIST_STATUS after a start in a cycle that grants credits");
      end
      init_registers();
    end
  endtask

  // Memory BIST on planted faults
  task automatic test_bist_fault();
    bit [31:0] status;
    bit [63:0] signature;
    bit [63:0] expected;
    bit fail_expected;

    if (bist.faults == 0) fail("no fault planted (+ram_fault or +ram_coupling)");
    expected = bist.signature(fail_expected);
    if (!fail_expected || expected == 64'h6F0B_529B_15D0_A6ED)
      fail($sformatf("model signature %h fail %0d with %0d faults", expected, fail_expected, bist.faults));

    phase("BIST on planted faults");
    reach_idle();
    bist_start();
    bist_wait(status, 1'b0);
    if (status != 32'h6) fail($sformatf("BIST_STATUS %h, expected done and fail", status));
    bist_signature(signature);
    if (signature == 64'h6F0B_529B_15D0_A6ED) fail("BIST signature equals the fault-free one");
    if (signature != expected) fail($sformatf("BIST signature %h, model %h", signature, expected));
    $display("BIST signature %h with %0d faulty bits", signature, bist.faults);
    set_limit(depth);
    wait_credits(4);
  endtask

  // Random mixed traffic
  task automatic test_random();
    bit [31:0] status;
    bit [63:0] signature;
    bit fail_expected;

    int rounds;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 12;
    init_registers();
    for (int round = 0; round < rounds; round++) begin
      phase($sformatf("random traffic round %0d", round));
      rename.p_send = 50 + $urandom % 51;
      rename.p_load = $urandom % 30;
      rename.p_pair = $urandom % 40;
      rename.p_dep = 20 + $urandom % 70;
      rename.p_imm = $urandom % 40;
      rename.p_nodst = $urandom % 15;
      rename.p_undefined = $urandom % 6;
      rename.p_src_use = 60 + $urandom % 41;
      rename.p_dup = $urandom % 10;
      rename.p_nocredit = $urandom % 50;
      rename.p_load_error = $urandom % 5;
      rename.load_delay_max = 1 + $urandom % 30;
      rename.group_max = 1 + $urandom % 4;
      rename.bank_bias = ($urandom % 3 == 0) ? int'($urandom % 4) : -1;
      if ($urandom % 2 == 0) set_limit(4 + $urandom % (depth - 3));
      rename.mode = GEN_RANDOM;
      wait_cycles(800 + $urandom % 1200);
      if ($urandom % 3 == 0) begin
        set_limit(1 + $urandom % depth);
        wait_cycles(200 + $urandom % 400);
      end
      if ($urandom % 4 == 0) write_reg(RA_ERROR_CAUSE, 32'h8);
      if ($urandom % 2 == 0) unmapped_access(1'($urandom), random_unmapped());
      case ($urandom % 4)
        0: begin
          core_reset(8 + $urandom % 4);
          wait_out_of_reset();
          init_registers();
        end
        1: begin
          port_reset(5 + $urandom % 3);
          wait_port_ready();
        end
        default: ;
      endcase
      random_traffic(300);
      wait_quiet();
      check_counters($sformatf("after round %0d", round));
      check_replays($sformatf("after round %0d", round));
      if (round % 5 == 2) begin
        phase("BIST between rounds");
        reach_idle();
        bist_start();
        bist_wait(status);
        bist_signature(signature);
        if (status != 32'h2 || signature != bist.signature(fail_expected))
          fail($sformatf("BIST status %h signature %h", status, signature));
        set_limit(depth);
        rename.regs.clear();
        init_registers();
      end
    end
    set_limit(depth);
  endtask

  // Run the selected test
  initial begin
    bit [31:0] value;
    string fault_text;

    started = 1'b0;
    cycle = 0;
    reg_cycle = 0;
    phase_count = 0;
    record_completions = 1'b0;
    for (int b = 0; b < 4; b++) next_row[b] = 0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.111;
    reg_period = 10.0;
    test_period = 2.5;
    reg_jitter = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = NEVER;
    keep_going = $test$plusargs("keep_going");
    failures = 0;
    reported = 0;
    first_failure = "";
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = NEVER;
    clk_on = 1'b1;
    reg_clk_on = 1'b1;
    test_clk_on = 1'b0;
    credit_next = 0;
    for (int l = 0; l < LANES; l++) begin
      res_seen[l] = 1'b0;
      cmp_seen[l] = 1'b0;
    end
    rule_outstanding = 0;
    rule_outstanding_before = 0;
    rule_limit = 0;
    foreach (rob_open[r]) begin
      rob_open[r] = 1'b0;
      result_cycle[r] = 0;
    end
    bist_exact = 1'b0;
    bist_started = 0;
    bist_refused_from = NEVER;
    error_stream = 1'b0;
    error_stream_extra = 0;
    error_stream_until = NEVER;
    request_sampled = 1'b0;
    sample_cycle = 0;
    sample_exact = 1'b0;
    clk_rise = -1.0;
    reg_rise = -2.0;
    port_reset_clk_fall = 0;
    void'($urandom(seed));

    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    disp_valid = 4'd0;
    disp_uop = '0;
    ld_valid = 2'd0;
    ld_tag = 16'd0;
    ld_data = '0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    junk = 1'b0;

    board = new();
    credit = new();
    rename = new(board, credit);
    bist = new();
    if ($value$plusargs("ram_fault=%s", fault_text)) bist.plant_from_text(fault_text);
    if ($value$plusargs("ram_coupling=%s", fault_text)) bist.couple_from_text(fault_text);

    depth = 32;
    entry_limit = 32;
    limit_low = 24;
    limit_high = 40;
    reset_fall = 0;
    reset_rise = NEVER;
    out_of_reset = NEVER;
    port_reset_fall = 0;
    port_reset_rise = NEVER - 8;
    zero_from = NEVER;
    zero_to = NEVER;
    either_from = '{NEVER, NEVER};
    either_to = '{NEVER, NEVER};

    $display("PHASE 0 test %s seed %0d clk %0.3f ns", test_name, seed, clk_period);
    if (test_name == "regport") reg_jitter = 1'b1;

    // Power-up: both resets together
    repeat (4) @(posedge clk);
    started = 1'b1;
    repeat (5) @(negedge reg_clk);
    #0.1;
    reg_rst_n = 1'b1;
    port_reset_fall = 0;
    port_reset_rise = reg_cycle;
    wait_cycles(4);
    rst_n = 1'b1;
    reset_rise = cycle;
    out_of_reset = cycle + 2;
    cycles_base_low = -out_of_reset;
    cycles_base_high = -out_of_reset;

    // Learn the depth
    phase("read the configuration");
    read_reg(RA_CONFIG, value);
    if (value[31:8] != {8'd0, RELEASE_NUMBER, 8'd4} || value[7:0] < 24 || value[7:0] > 40)
      fail($sformatf("CONFIG reads %h, expected release %h and 4 lanes", value, RELEASE_NUMBER));
    depth = value[7:0];
    entry_limit = depth;
    limit_low = depth;
    limit_high = depth;
    expect_reg(RA_ENTRY_LIMIT, 32'(depth), "ENTRY_LIMIT after reset");
    expect_reg(RA_ERROR_CAUSE, 32'd0, "ERROR_CAUSE after reset");
    expect_reg(RA_BIST_STATUS, 32'd0, "BIST_STATUS after reset");

    case (test_name)
      "workload": test_workload();
      "bypass": test_bypass();
      "conflict": test_conflict();
      "loads": test_loads();
      "credits": test_credits();
      "regport": test_regport();
      "resets": test_resets();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet();
    if (failures > 0) begin
      $display("BENCH FAIL %s (%0d failures)", first_failure, failures);
      $error("%s", first_failure);
      $finish;
      forever #1000;
    end
    $display("PHASE %0d done at %0t cycle %0d, %0d micro-ops checked", phase_count + 1, $time, cycle, rename.accepted);
    $display("BENCH PASS");
    $finish;
  end

endmodule
