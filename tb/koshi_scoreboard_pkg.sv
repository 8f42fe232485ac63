// Result and completion scoreboard

package koshi_scoreboard_pkg;

  import koshi_pkg::*;
  import koshi_tb_pkg::*;

  class koshi_scoreboard;
    uop_t op[256];
    bit busy[256];
    bit [63:0] data[256];
    bit [1:0] status[256];
    longint dispatched[256];
    load_t loads[$];
    int inflight;
    longint issues[LANES];
    longint loads_seen;
    longint completions;
    longint pairs;
    longint replay_room;
    int errors;
    string first_error;
    int max_age;
    uop_t retired[$];
    bit [7:0] loaded[$];

    function new();
      max_age = 2000;
      errors = 0;
      first_error = "";
      flush();
      clear_counts();
    endfunction

    // Forget everything in flight, as after a core reset
    function void flush();
      for (int r = 0; r < 256; r++) busy[r] = 1'b0;
      loads.delete();
      retired.delete();
      loaded.delete();
      inflight = 0;
    endfunction

    function void clear_counts();
      for (int l = 0; l < LANES; l++) issues[l] = 0;
      loads_seen = 0;
      completions = 0;
      pairs = 0;
      replay_room = 0;
    endfunction

    function void error(string text);
      errors++;
      if (first_error == "") first_error = text;
      $display("ERROR %s", text);
    endfunction

    function void expect_op(uop_t u, bit [63:0] result, bit [1:0] flags, longint cycle);
      if (busy[u.rob]) error($sformatf("bench reused rob %0d", u.rob));
      op[u.rob] = u;
      busy[u.rob] = 1'b1;
      data[u.rob] = result;
      status[u.rob] = flags;
      dispatched[u.rob] = cycle;
      inflight++;
    endfunction

    function void expect_load(load_t l);
      loads.push_back(l);
    endfunction

    function bit empty();
      return inflight == 0 && loads.size() == 0;
    endfunction

    // Check one cycle of res_* and cmp_*
    //
    // A lane's writeback slot holds either a micro-op or a load, so a lane with cmp_valid low and res_valid
    // high must carry the load captured five cycles before.
    function void check_cycle(longint t, bit strict, logic [3:0] cmp_valid, logic [31:0] cmp_rob,
                              logic [7:0] cmp_status, logic [3:0] res_valid, logic [31:0] res_tag,
                              logic [255:0] res_data);
      for (int lane = 0; lane < LANES; lane++) begin
        int load_index;
        load_index = -1;
        foreach (loads[i]) if (loads[i].cycle + 5 == t && loads[i].tag[7:6] == lane) load_index = i;

        if ($isunknown(cmp_valid[lane]) || $isunknown(res_valid[lane])) begin
          error($sformatf("cycle %0d lane %0d: cmp_valid %b res_valid %b", t, lane, cmp_valid[lane], res_valid[lane]));
          continue;
        end

        if (cmp_valid[lane]) begin
          bit [7:0] rob;
          int latency;
          if ($isunknown(cmp_rob[8*lane +: 8])) begin
            error($sformatf("cycle %0d lane %0d: cmp_rob unknown", t, lane));
            continue;
          end
          rob = cmp_rob[8*lane +: 8];
          if (!busy[rob]) begin
            error($sformatf("cycle %0d lane %0d: completion of rob %0d, which is not in flight", t, lane, rob));
            continue;
          end
          latency = int'(t - dispatched[rob]);
          if (op[rob].dst[7:6] != lane)
            error($sformatf("cycle %0d: rob %0d completed on lane %0d, expected lane %0d", t, rob, lane, op[rob].dst[7:6]));
          if (cmp_status[2*lane +: 2] !== status[rob])
            error($sformatf("cycle %0d lane %0d: rob %0d status %b, expected %b (%s)", t, lane, rob,
                            cmp_status[2*lane +: 2], status[rob], describe(op[rob])));
          if (op[rob].dst_write) begin
            if (res_valid[lane] !== 1'b1 || res_tag[8*lane +: 8] !== op[rob].dst || res_data[64*lane +: 64] !== data[rob])
              error($sformatf("cycle %0d lane %0d: rob %0d result valid %b tag %0d data %h, expected tag %0d data %h (%s)",
                              t, lane, rob, res_valid[lane], res_tag[8*lane +: 8], res_data[64*lane +: 64],
                              op[rob].dst, data[rob], describe(op[rob])));
          end else if (res_valid[lane]) begin
            error($sformatf("cycle %0d lane %0d: result with completion of rob %0d, which writes nothing", t, lane, rob));
          end
          if (load_index >= 0)
            error($sformatf("cycle %0d lane %0d: completion of rob %0d where load tag %0d was due", t, lane, rob,
                            loads[load_index].tag));
          if (op[rob].latency > 0 && latency != op[rob].latency)
            error($sformatf("cycle %0d: rob %0d latency %0d, expected %0d (%s)", t, rob, latency, op[rob].latency,
                            describe(op[rob])));
          if (latency < (is_pair(op[rob]) ? 7 : 6))
            error($sformatf("cycle %0d: rob %0d latency %0d is below the pipeline's (%s)", t, rob, latency,
                            describe(op[rob])));
          busy[rob] = 1'b0;
          inflight--;
          issues[lane]++;
          completions++;
          if (is_pair(op[rob])) pairs++;

          // every replay puts a micro-op at least two cycles later
          replay_room += (latency - (is_pair(op[rob]) ? 7 : 6)) / 2;
          retired.push_back(op[rob]);
        end else if (res_valid[lane]) begin
          if (load_index < 0) begin
            error($sformatf("cycle %0d lane %0d: result tag %0d data %h without a completion or a load", t, lane,
                            res_tag[8*lane +: 8], res_data[64*lane +: 64]));
          end else if (res_tag[8*lane +: 8] !== loads[load_index].tag || res_data[64*lane +: 64] !== loads[load_index].data) begin
            error($sformatf("cycle %0d lane %0d: load result tag %0d data %h, expected tag %0d data %h", t, lane,
                            res_tag[8*lane +: 8], res_data[64*lane +: 64], loads[load_index].tag, loads[load_index].data));
          end
        end else if (load_index >= 0 && strict) begin
          error($sformatf("cycle %0d lane %0d: load tag %0d returned in cycle %0d has no result", t, lane,
                          loads[load_index].tag, loads[load_index].cycle));
        end

        if (load_index >= 0) begin
          loaded.push_back(loads[load_index].tag);
          loads.delete(load_index);
          loads_seen++;
        end
      end

      // Require forward progress
      for (int r = 0; r < 256; r++)
        if (busy[r] && t - dispatched[r] > max_age) begin
          error($sformatf("cycle %0d: rob %0d dispatched in cycle %0d has not completed (%s)", t, r, dispatched[r],
                          describe(op[r])));
          busy[r] = 1'b0;
          inflight--;
        end
    endfunction
  endclass

endpackage
