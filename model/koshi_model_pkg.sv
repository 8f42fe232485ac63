// Koshi-IEX reference model

package koshi_model_pkg;

  import koshi_pkg::*;

  // Release registers
  localparam bit [7:0] RELEASE_NUMBER = 8'h17;
  localparam int CAUSE_UNMAPPED = 3;

  function automatic bit [31:0] config_word(int depth);
    return {8'd0, RELEASE_NUMBER, 8'd4, 8'(depth)};
  endfunction

  // Addresses of the register map, including the write-only BIST_CONTROL
  function automatic bit register_mapped(bit [15:0] addr);
    return addr[1:0] == 2'b00 && (addr <= 16'h0030 || (addr >= 16'h0040 && addr <= 16'h004C));
  endfunction

  // ALU result
  function automatic bit [63:0] alu_result(bit [5:0] func, bit [63:0] a, bit [63:0] b);
    case (func)
      FN_ADD: return a + b;
      FN_SUB: return a - b;
      FN_AND: return a & b;
      FN_OR: return a | b;
      FN_XOR: return a ^ b;
      FN_SLL: return a << b[5:0];
      FN_SRL: return a >> b[5:0];
      FN_SRA: return 64'($signed(a) >>> b[5:0]);
      FN_SLT: return {63'd0, $signed(a) < $signed(b)};
      FN_SLTU: return {63'd0, a < b};
      default: return 64'd0;
    endcase
  endfunction

  // ALU completion status
  function automatic bit [1:0] alu_status(bit [5:0] func, bit [63:0] a, bit [63:0] b);
    bit [63:0] sum;
    bit [1:0] status;
    status = 2'b00;
    sum = alu_result(func, a, b);
    if (func == FN_ADD && a[63] == b[63] && sum[63] != a[63]) status[ST_OVERFLOW] = 1'b1;
    if (func == FN_SUB && a[63] != b[63] && sum[63] != a[63]) status[ST_OVERFLOW] = 1'b1;
    if (func > FN_SLTU) status[ST_UNDEFINED] = 1'b1;
    return status;
  endfunction

  // Physical register state
  class koshi_register_model;
    bit [63:0] value[256];
    bit defined[256];
    int readers[256];
    bit producer_busy[256];
    longint serial[256];
    longint next_serial;

    function new();
      clear();
    endfunction

    // Forget every value, as after a core reset or BIST
    function void clear();
      for (int t = 0; t < 256; t++) begin
        value[t] = 64'd0;
        defined[t] = 1'b0;
        readers[t] = 0;
        producer_busy[t] = 1'b0;
        serial[t] = 0;
      end
      next_serial = 1;
    endfunction

    function bit reusable(int tag);
      return readers[tag] == 0 && !producer_busy[tag];
    endfunction

    // Pick the least recently written reusable register of a bank
    function int pick_destination(int bank, int low = 0, int high = 63);
      int best;
      best = -1;
      for (int i = low; i <= high; i++) begin
        int tag;
        tag = bank * 64 + i;
        if (reusable(tag) && (best < 0 || serial[tag] < serial[best])) best = tag;
      end
      return best;
    endfunction

    // Write a destination in program order
    function void produce(int tag, bit [63:0] data, bit busy);
      value[tag] = data;
      defined[tag] = 1'b1;
      producer_busy[tag] = busy;
      serial[tag] = next_serial;
      next_serial++;
    endfunction

    function void add_reader(int tag);
      readers[tag]++;
    endfunction

    function void drop_reader(int tag);
      readers[tag]--;
    endfunction

    function void producer_done(int tag);
      producer_busy[tag] = 1'b0;
    endfunction

    function int defined_count(int bank);
      int count;
      count = 0;
      for (int i = 0; i < 64; i++) if (defined[bank * 64 + i]) count++;
      return count;
    endfunction
  endclass

  // Credits outstanding, checked in every cycle
  //
  // A micro-op is released in its last RF cycle, which is its completion cycle minus 3. The grant of cycle t is
  // checked LAG cycles late, once those releases are known and the register accesses around t have told the
  // exact cycle of a limit change or a BIST start.
  class koshi_credit_model;
    localparam int SPAN = 128;
    localparam int LAG = 64;
    int granted[SPAN];
    int released[SPAN];
    int low_limit[SPAN];
    int high_limit[SPAN];
    bit zero[SPAN];
    bit either[SPAN];
    bit checked[SPAN];
    int outstanding;
    int max_outstanding;
    int errors;
    string first_error;

    function new();
      restart();
    endfunction

    // Start from no credit outstanding, as after a core reset
    function void restart();
      for (int i = 0; i < SPAN; i++) begin
        granted[i] = 0;
        released[i] = 0;
        low_limit[i] = 0;
        high_limit[i] = 0;
        zero[i] = 1'b1;
        either[i] = 1'b0;
        checked[i] = 1'b0;
      end
      outstanding = 0;
      max_outstanding = 0;
    endfunction

    // Record what was seen and allowed in one cycle
    function void record(longint cycle, int credit, int limit_low, int limit_high, bit must_be_zero, bit zero_or_grant);
      int slot;
      slot = int'(cycle % SPAN);
      granted[slot] = credit;
      low_limit[slot] = limit_low;
      high_limit[slot] = limit_high;
      zero[slot] = must_be_zero;
      either[slot] = zero_or_grant;
      checked[slot] = 1'b1;
    endfunction

    // Correct the limits or windows of cycles not yet checked
    function void patch_limit(longint from, longint to, int limit);
      for (longint c = from; c <= to; c++)
        if (checked[int'(c % SPAN)]) begin
          low_limit[int'(c % SPAN)] = limit;
          high_limit[int'(c % SPAN)] = limit;
        end
    endfunction

    function void patch_window(longint from, longint to, bit must_be_zero, bit zero_or_grant);
      for (longint c = from; c <= to; c++)
        if (checked[int'(c % SPAN)]) begin
          zero[int'(c % SPAN)] = must_be_zero;
          either[int'(c % SPAN)] = zero_or_grant;
        end
    endfunction

    function bit pending(longint cycle);
      return checked[int'(cycle % SPAN)];
    endfunction

    function void release_at(longint cycle, int count);
      released[int'(cycle % SPAN)] += count;
    endfunction

    function int grant(int limit, int count);
      int room;
      room = limit - count;
      if (room < 0) room = 0;
      if (room > 7) room = 7;
      return room;
    endfunction

    // Check the grant of cycle t against the count at the end of t-1
    function bit check(longint t, output string reason);
      int slot;
      int previous;
      int low;
      int high;
      bit ok;
      slot = int'(t % SPAN);
      previous = int'((t - 1) % SPAN);
      reason = "";
      ok = 1'b1;
      if (!checked[slot]) return 1'b1;
      if (zero[slot]) begin
        ok = granted[slot] == 0;
      end else begin
        low = grant(low_limit[previous], outstanding);
        high = grant(high_limit[previous], outstanding);
        if (low > high) begin
          int swap;
          swap = low;
          low = high;
          high = swap;
        end
        ok = granted[slot] >= low && granted[slot] <= high;
        if (either[slot] && granted[slot] == 0) ok = 1'b1;
      end
      if (!ok) begin
        $sformat(reason, "disp_credit %0d in cycle %0d, outstanding %0d, limit %0d..%0d, zero %0d",
                 granted[slot], t, outstanding, low_limit[previous], high_limit[previous], zero[slot]);
        errors++;
      end
      outstanding = outstanding + granted[slot] - released[slot];
      released[slot] = 0;
      if (outstanding > max_outstanding) max_outstanding = outstanding;
      checked[slot] = 1'b0;
      return ok;
    endfunction
  endclass

endpackage
