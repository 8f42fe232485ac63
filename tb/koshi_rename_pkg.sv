// Rename and load-return model

package koshi_rename_pkg;

  import koshi_pkg::*;
  import koshi_model_pkg::*;
  import koshi_tb_pkg::*;
  import koshi_scoreboard_pkg::*;

  typedef enum int {
    GEN_IDLE,
    GEN_RANDOM,
    GEN_WORKLOAD,
    GEN_INIT
  } generator_t;

  typedef struct {
    uop_t slot[4];
    bit forced;
    longint at;
  } group_t;

  class koshi_rename;
    koshi_register_model regs;
    koshi_scoreboard board;
    koshi_credit_model credits;
    generator_t mode;
    group_t script[$];
    load_t plan[$];
    int held;
    bit rob_busy[256];
    int rob_next;
    int recent[$];
    int protocol_errors;
    bit [3:0] error_cause;
    longint load_holds;
    longint accepted;
    longint dropped;
    uop_t applied[$];
    int errors;
    string first_error;

    // traffic mix in percent, error injection per thousand groups
    int p_send;
    int p_load;
    int p_pair;
    int p_dep;
    int p_imm;
    int p_nodst;
    int p_undefined;
    int p_src_use;
    int p_dup;
    int p_nocredit;
    int p_load_error;
    int load_delay_max;
    int group_max;
    int bank_bias;

    function new(koshi_scoreboard board_handle, koshi_credit_model credit_handle);
      board = board_handle;
      credits = credit_handle;
      regs = new();
      errors = 0;
      first_error = "";
      p_send = 80;
      p_load = 12;
      p_pair = 15;
      p_dep = 50;
      p_imm = 25;
      p_nodst = 8;
      p_undefined = 3;
      p_src_use = 85;
      p_dup = 0;
      p_nocredit = 0;
      p_load_error = 0;
      load_delay_max = 20;
      group_max = 4;
      bank_bias = -1;
      reset();
      clear_counts();
    endfunction

    // Reset with the core
    function void reset();
      regs.clear();
      mode = GEN_IDLE;
      script.delete();
      plan.delete();
      recent.delete();
      applied.delete();
      held = 0;
      for (int r = 0; r < 256; r++) rob_busy[r] = 1'b0;
      rob_next = 0;
      protocol_errors = 0;
      error_cause = 4'b0000;
      clear_counts();
    endfunction

    function void clear_counts();
      load_holds = 0;
      accepted = 0;
      dropped = 0;
    endfunction

    function void error(string text);
      errors++;
      if (first_error == "") first_error = text;
      $display("ERROR %s", text);
    endfunction

    // Follow an acknowledged register access. Bit 3 counts no protocol error.
    function void register_access(bit write, bit [15:0] addr, bit [31:0] wdata);
      if (!register_mapped(addr))
        error_cause[CAUSE_UNMAPPED] = 1'b1;
      else if (write && addr == RA_ERROR_CAUSE && wdata[CAUSE_UNMAPPED])
        error_cause[CAUSE_UNMAPPED] = 1'b0;
    endfunction

    function bit quiet();
      return script.size() == 0 && plan.size() == 0 && board.empty();
    endfunction

    function int random_below(int n);
      return (n <= 0) ? 0 : int'($urandom % n);
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function bit [63:0] random_word();
      return {$urandom, $urandom};
    endfunction

    function int allocate_rob();
      for (int i = 0; i < 256; i++) begin
        int r;
        r = (rob_next + i) % 256;
        if (!rob_busy[r]) begin
          rob_busy[r] = 1'b1;
          rob_next = (r + 1) % 256;
          return r;
        end
      end
      error("no free ROB index");
      return 0;
    endfunction

    // Schedule a load return at the first cycle from target with a free port and no load for its bank
    function void schedule_load(longint target, bit [7:0] tag, bit [63:0] data);
      longint c;
      c = target;
      forever begin
        int used;
        bit clash;
        int port;
        used = 0;
        clash = 1'b0;
        port = 0;
        foreach (plan[i])
          if (plan[i].cycle == c) begin
            used++;
            if (plan[i].tag[7:6] == tag[7:6]) clash = 1'b1;
            if (plan[i].port == 0) port = 1;
          end
        if (used < 2 && !clash) begin
          load_t l;
          l.cycle = c;
          l.port = port;
          l.tag = tag;
          l.data = data;
          l.drop = 1'b0;
          plan.push_back(l);
          return;
        end
        c++;
      end
    endfunction

    // Place a load return on a given port and cycle
    function void place_load(longint cycle, int port, bit [7:0] tag, bit [63:0] data);
      load_t l;
      l.cycle = cycle;
      l.port = port;
      l.tag = tag;
      l.data = data;
      l.drop = 1'b0;
      plan.push_back(l);
    endfunction

    // Take the load returns of one cycle; port 1 is dropped when both go to one bank
    function void take_loads(longint cycle, output load_t port_load[2], output bit port_valid[2]);
      port_valid[0] = 1'b0;
      port_valid[1] = 1'b0;
      port_load[0].cycle = cycle;
      port_load[1].cycle = cycle;
      for (int i = plan.size() - 1; i >= 0; i--)
        if (plan[i].cycle == cycle) begin
          port_load[plan[i].port] = plan[i];
          port_valid[plan[i].port] = 1'b1;
          plan.delete(i);
        end

      // Add a clashing load on port 1 now and then
      if (port_valid[0] && !port_valid[1] && random_below(1000) < p_load_error) begin
        port_load[1] = port_load[0];
        port_load[1].port = 1;
        port_load[1].tag = {port_load[0].tag[7:6], 6'($urandom)};
        port_load[1].data = random_word();
        port_valid[1] = 1'b1;
      end

      for (int p = 0; p < 2; p++) begin
        port_load[p].drop = 1'b0;
        if (port_valid[p]) begin
          if (p == 1 && port_valid[0] && port_load[0].tag[7:6] == port_load[1].tag[7:6]) begin
            port_load[p].drop = 1'b1;
            protocol_errors++;
            error_cause[ERR_LOAD_BANK] = 1'b1;
          end else begin
            board.expect_load(port_load[p]);
            load_holds++;
          end
        end
      end
    endfunction

    // Pick a source register that holds a value
    function int pick_source();
      if (bank_bias >= 0 && chance(60)) begin
        int t;
        t = bank_bias * 64 + random_below(64);
        if (regs.defined[t]) return t;
      end
      if (recent.size() > 0 && chance(p_dep)) begin
        int t;
        t = recent[random_below(recent.size())];
        if (regs.defined[t]) return t;
      end
      for (int i = 0; i < 24; i++) begin
        int t;
        t = random_below(256);
        if (regs.defined[t]) return t;
      end
      for (int t = 0; t < 256; t++) if (regs.defined[t]) return t;
      return -1;
    endfunction

    function int pick_partner(int tag);
      for (int i = 0; i < 24; i++) begin
        int t;
        t = tag[7:6] * 64 + random_below(64);
        if (t != tag && regs.defined[t]) return t;
      end
      return -1;
    endfunction

    function void note_recent(int tag);
      recent.push_back(tag);
      if (recent.size() > 8) void'(recent.pop_front());
    endfunction

    // Fill the fields that every micro-op ignores
    function void scramble(ref uop_t u);
      u.header_spare = 3'($urandom);
      u.payload_spare_low = 2'($urandom);
      u.payload_spare_high = 16'($urandom);
    endfunction

    function uop_t junk_uop(int lane);
      uop_t u;
      u = empty_uop();
      u.valid = 1'b1;
      u.dst = {2'(lane), 6'($urandom)};
      u.src1 = 8'($urandom);
      u.src2 = 8'($urandom);
      u.src1_use = 1'($urandom);
      u.src2_use = 1'($urandom);
      u.dst_write = 1'($urandom);
      u.load = 1'($urandom);
      u.imm_use = 1'($urandom);
      u.func = 6'($urandom);
      u.imm = $urandom;
      scramble(u);
      u.drop = 1'b1;
      return u;
    endfunction

    // Build a random micro-op for a lane on the current register state
    function uop_t random_uop(int lane);
      uop_t u;
      int tag;
      u = empty_uop();
      u.valid = 1'b1;
      scramble(u);
      u.imm = chance(50) ? $urandom : 32'($signed(random_below(128) - 64));
      u.src1 = 8'($urandom);
      u.src2 = 8'($urandom);

      // load marker
      if (chance(p_load)) begin
        tag = regs.pick_destination(lane);
        if (tag >= 0) begin
          u.load = 1'b1;
          u.dst = 8'(tag);
          u.dst_write = 1'($urandom);
          u.src1_use = 1'($urandom);
          u.src2_use = 1'($urandom);
          u.imm_use = 1'($urandom);
          u.func = 6'($urandom);
          u.load_data = random_word();
          u.load_delay = 1 + random_below(load_delay_max);
          return u;
        end
      end

      // operation and sources
      u.func = chance(p_undefined) ? 6'(10 + random_below(54)) : 6'(random_below(10));
      u.imm_use = chance(p_imm);
      if (chance(p_src_use)) begin
        tag = pick_source();
        if (tag >= 0) begin
          u.src1 = 8'(tag);
          u.src1_use = 1'b1;
        end
      end
      if (chance(p_src_use)) begin
        tag = -1;
        if (u.src1_use && !u.imm_use && chance(p_pair)) tag = pick_partner(u.src1);
        if (tag < 0) tag = pick_source();
        if (tag >= 0) begin
          u.src2 = 8'(tag);
          u.src2_use = 1'b1;
        end
      end
      if (u.imm_use && chance(50)) u.src2_use = 1'b1;

      // destination
      u.dst_write = !chance(p_nodst);
      tag = -1;
      if (u.dst_write) begin
        u.dst_write = 1'b0;
        if (u.src1_use) regs.add_reader(u.src1);
        if (reads_src2(u)) regs.add_reader(u.src2);
        tag = regs.pick_destination(lane);
        if (u.src1_use) regs.drop_reader(u.src1);
        if (reads_src2(u)) regs.drop_reader(u.src2);
      end
      if (tag >= 0) begin
        u.dst = 8'(tag);
        u.dst_write = 1'b1;
      end else begin
        u.dst = {2'(lane), 6'($urandom)};
      end
      return u;
    endfunction

    // Build the micro-op of one lane in the sustained workload
    function uop_t workload_uop(int lane);
      uop_t u;
      int tag;
      int bank;
      u = empty_uop();
      u.valid = 1'b1;
      scramble(u);
      bank = (lane % 2) * 2;
      u.src1 = 8'(bank * 64 + random_below(32));
      u.src2 = 8'((bank + 1) * 64 + random_below(32));
      u.src1_use = 1'b1;
      u.src2_use = 1'b1;
      u.func = 6'(random_below(10));
      u.imm = $urandom;
      tag = regs.pick_destination(lane, 32, 63);
      if (tag >= 0) begin
        u.dst = 8'(tag);
        u.dst_write = 1'b1;
      end else begin
        u.dst = 8'(lane * 64 + 32);
      end
      return u;
    endfunction

    // Build a micro-op that writes a register not yet written
    function uop_t init_uop(int lane, int tag);
      uop_t u;
      u = empty_uop();
      u.valid = 1'b1;
      scramble(u);
      u.dst = 8'(tag);
      u.src1 = 8'($urandom);
      u.src2 = 8'($urandom);
      u.imm = $urandom;
      if (chance(50)) begin
        u.load = 1'b1;
        u.load_data = random_word();
        u.load_delay = 1 + random_below(4);
      end else begin
        u.dst_write = 1'b1;
        u.imm_use = 1'b1;
        u.func = chance(50) ? FN_ADD : FN_XOR;
      end
      return u;
    endfunction

    function int first_undefined(int lane);
      for (int i = 0; i < 64; i++)
        if (!regs.defined[lane * 64 + i] && regs.reusable(lane * 64 + i)) return lane * 64 + i;
      return -1;
    endfunction

    // Apply one accepted micro-op in program order
    function void apply(uop_t u, longint cycle);
      bit [63:0] a;
      bit [63:0] b;
      bit [63:0] result;
      bit [1:0] flags;

      accepted++;
      if (u.load) begin
        if (!regs.reusable(u.dst)) error($sformatf("bench marker overwrites busy register %0d", u.dst));
        regs.produce(u.dst, u.load_data, 1'b1);
        note_recent(u.dst);
        if (u.load_delay > 0) schedule_load(cycle + u.load_delay, u.dst, u.load_data);
        credits.release_at(cycle + 1, 1);
        return;
      end

      if (u.src1_use && !regs.defined[u.src1]) error($sformatf("bench reads register %0d before writing it", u.src1));
      if (reads_src2(u) && !regs.defined[u.src2]) error($sformatf("bench reads register %0d before writing it", u.src2));
      a = u.src1_use ? regs.value[u.src1] : 64'd0;
      b = u.imm_use ? 64'($signed(u.imm)) : (u.src2_use ? regs.value[u.src2] : 64'd0);
      result = alu_result(u.func, a, b);
      flags = alu_status(u.func, a, b);
      if (u.src1_use) regs.add_reader(u.src1);
      if (reads_src2(u)) regs.add_reader(u.src2);
      if (u.dst_write) begin
        if (!regs.reusable(u.dst)) error($sformatf("bench overwrites busy register %0d", u.dst));
        regs.produce(u.dst, result, 1'b1);
        note_recent(u.dst);
      end
      board.expect_op(u, result, flags, cycle);
      applied.push_back(u);
    endfunction

    // A completed micro-op frees its reads and its destination
    function void retire(uop_t u);
      if (u.src1_use) regs.drop_reader(u.src1);
      if (reads_src2(u)) regs.drop_reader(u.src2);
      if (u.dst_write) regs.producer_done(u.dst);
      rob_busy[u.rob] = 1'b0;
    endfunction

    function void load_written(bit [7:0] tag);
      regs.producer_done(tag);
    endfunction

    // Decide which slots the slice drops
    //
    // Slots beyond the credits held are dropped youngest first. A second micro-op for a lane is dropped in
    // the younger slot and uses up its credit.
    function void decide_drops(ref uop_t slot[4], output bit beyond[4], output bit twice[4], output int used);
      int valid_count;
      int keep;
      bit lane_used[4];
      valid_count = 0;
      for (int s = 0; s < 4; s++) begin
        beyond[s] = 1'b0;
        twice[s] = 1'b0;
        lane_used[s] = 1'b0;
        if (slot[s].valid) valid_count++;
      end
      keep = (valid_count > held) ? held : valid_count;
      used = keep;
      for (int s = 0; s < 4; s++)
        if (slot[s].valid) begin
          if (keep > 0) keep--;
          else beyond[s] = 1'b1;
        end
      for (int s = 0; s < 4; s++)
        if (slot[s].valid && !beyond[s]) begin
          if (lane_used[slot[s].dst[7:6]]) twice[s] = 1'b1;
          lane_used[slot[s].dst[7:6]] = 1'b1;
        end
    endfunction

    // Build the group of one cycle from the script or the generator
    function void build(longint cycle, output uop_t slot[4]);
      bit beyond[4];
      bit twice[4];
      bit generated;
      int used;
      int lanes[4];
      int count;

      for (int s = 0; s < 4; s++) slot[s] = empty_uop();
      generated = 1'b0;

      if (script.size() > 0) begin
        int need;
        need = 0;
        for (int s = 0; s < 4; s++) if (script[0].slot[s].valid) need++;
        if (!script[0].forced && held < need) return;
        if (script[0].at > 0 && script[0].at != cycle)
          error($sformatf("bench group for cycle %0d went out in cycle %0d", script[0].at, cycle));
        slot = script[0].slot;
        void'(script.pop_front());
      end else if (mode == GEN_IDLE) begin
        return;
      end else begin
        generated = 1'b1;
        for (int l = 0; l < 4; l++) lanes[l] = l;
        for (int l = 3; l > 0; l--) begin
          int k;
          int swap;
          k = random_below(l + 1);
          swap = lanes[l];
          lanes[l] = lanes[k];
          lanes[k] = swap;
        end
        count = 0;
        if (mode == GEN_WORKLOAD) begin
          if (held >= 4) count = 4;
        end else if (mode == GEN_INIT) begin
          count = 0;
          for (int l = 0; l < 4; l++) if (first_undefined(l) >= 0 && count < held) lanes[count++] = l;
          if (count == 0 && held > 0) begin
            bit all;
            all = 1'b1;
            for (int l = 0; l < 4; l++) if (first_undefined(l) >= 0) all = 1'b0;
            if (all) mode = GEN_IDLE;
          end
        end else if (chance(p_send)) begin
          count = 1 + random_below(group_max);
          if (count > held) count = held;
          if (held < 4 && random_below(1000) < p_nocredit) count = held + 1;
          else if (count >= 2 && random_below(1000) < p_dup) lanes[count - 1] = lanes[random_below(count - 1)];
        end

        // spread the group over the slots in order
        begin
          int s;
          int placed;
          placed = 0;
          s = 0;
          while (placed < count) begin
            if (4 - s > count - placed && chance(30)) begin
              s++;
              continue;
            end
            slot[s] = empty_uop();
            slot[s].valid = 1'b1;
            slot[s].dst = {2'(lanes[placed]), 6'd0};
            placed++;
            s++;
          end
        end
      end

      decide_drops(slot, beyond, twice, used);
      held -= used;

      for (int s = 0; s < 4; s++) begin
        if (!slot[s].valid) continue;
        if (generated) begin
          int lane;
          lane = slot[s].dst[7:6];
          if (beyond[s] || twice[s]) slot[s] = junk_uop(lane);
          else if (mode == GEN_WORKLOAD) slot[s] = workload_uop(lane);
          else if (mode == GEN_INIT) begin
            int tag;
            tag = first_undefined(lane);
            slot[s] = (tag >= 0) ? init_uop(lane, tag) : random_uop(lane);
          end else slot[s] = random_uop(lane);
        end else if (slot[s].drop != (beyond[s] || twice[s])) begin
          error($sformatf("bench script slot %0d drop %0d, the rules drop %0d", s, slot[s].drop, beyond[s] || twice[s]));
        end

        if (beyond[s] || twice[s]) begin
          dropped++;
          if (twice[s]) credits.release_at(cycle + 1, 1);
          continue;
        end
        if (!slot[s].load) slot[s].rob = 8'(allocate_rob());
        apply(slot[s], cycle);
      end

      begin
        bit any_beyond;
        bit any_twice;
        any_beyond = 1'b0;
        any_twice = 1'b0;
        for (int s = 0; s < 4; s++) begin
          any_beyond |= beyond[s];
          any_twice |= twice[s];
        end
        if (any_beyond) begin
          protocol_errors++;
          error_cause[ERR_NO_CREDIT] = 1'b1;
        end
        if (any_twice) begin
          protocol_errors++;
          error_cause[ERR_LANE_TWICE] = 1'b1;
        end
      end
    endfunction
  endclass

endpackage
