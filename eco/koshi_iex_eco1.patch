diff --git a/model/koshi_model_pkg.sv b/model/koshi_model_pkg.sv
index 6806893..55e59bb 100644
--- a/model/koshi_model_pkg.sv
+++ b/model/koshi_model_pkg.sv
@@ -4,6 +4,19 @@ package koshi_model_pkg;
 
   import koshi_pkg::*;
 
+  // Release 1.2 registers
+  localparam bit [7:0] RELEASE_NUMBER = 8'h12;
+  localparam int CAUSE_UNMAPPED = 3;
+
+  function automatic bit [31:0] config_word(int depth);
+    return {8'd0, RELEASE_NUMBER, 8'd4, 8'(depth)};
+  endfunction
+
+  // Addresses of the register map, including the write-only BIST_CONTROL
+  function automatic bit register_mapped(bit [15:0] addr);
+    return addr[1:0] == 2'b00 && (addr <= 16'h0030 || (addr >= 16'h0040 && addr <= 16'h004C));
+  endfunction
+
   // ALU result
   function automatic bit [63:0] alu_result(bit [5:0] func, bit [63:0] a, bit [63:0] b);
     case (func)
diff --git a/rtl/koshi_control.sv b/rtl/koshi_control.sv
index 3e91c40..45a0d65 100644
--- a/rtl/koshi_control.sv
+++ b/rtl/koshi_control.sv
@@ -44,6 +44,8 @@ module koshi_control
   logic [8:0]           count_write;
   logic [8:0][31:0]     count;
   logic [ERR_KINDS-1:0] error_cause;
+  logic                 mapped;
+  logic                 error_unmapped;
   logic                 bist_start;
   logic [3:0]           bist_status;
   logic [DATA_W-1:0]    bist_signature;
@@ -88,6 +90,27 @@ module koshi_control
       error_cause <= error_cause | ev_error;
   end
 
+  // Record an access to an address outside the register map, write one to
+  // clear. A clearing write is itself mapped, so the two never meet.
+  always_comb begin
+    case (access_addr)
+      RA_CONFIG, RA_ENTRY_LIMIT, RA_STATUS, RA_ERROR_CAUSE, RA_CNT_CYCLES, RA_CNT_ISSUE0, RA_CNT_ISSUE1,
+      RA_CNT_ISSUE2, RA_CNT_ISSUE3, RA_CNT_REPLAY, RA_CNT_BANK_CONFLICT, RA_CNT_LOAD_HOLD,
+      RA_CNT_PROTOCOL_ERROR, RA_BIST_CONTROL, RA_BIST_STATUS, RA_BIST_SIGNATURE_LO,
+      RA_BIST_SIGNATURE_HI: mapped = 1'b1;
+      default: mapped = 1'b0;
+    endcase
+  end
+
+  always_ff @(posedge clk) begin
+    if (core_rst)
+      error_unmapped <= 1'b0;
+    else if (access && !mapped)
+      error_unmapped <= 1'b1;
+    else if (write && access_addr == RA_ERROR_CAUSE && access_wdata[ERR_UNMAPPED])
+      error_unmapped <= 1'b0;
+  end
+
   // Count events
   for (genvar k = 0; k < 9; k++) begin : g_count_write
     assign count_write[k] = write && access_addr == RA_CNT_CYCLES + 16'(4 * k);
@@ -129,10 +152,10 @@ module koshi_control
   // Read the addressed register
   always_comb begin
     case (access_addr)
-      RA_CONFIG: access_rdata = {16'd0, 8'(LANES), LIMIT_MAX};
+      RA_CONFIG: access_rdata = {8'd0, RELEASE, 8'(LANES), LIMIT_MAX};
       RA_ENTRY_LIMIT: access_rdata = {24'd0, entry_limit};
       RA_STATUS: access_rdata = {30'd0, bist_active, idle};
-      RA_ERROR_CAUSE: access_rdata = {29'd0, error_cause};
+      RA_ERROR_CAUSE: access_rdata = {28'd0, error_unmapped, error_cause};
       RA_CNT_CYCLES: access_rdata = count[0];
       RA_CNT_ISSUE0: access_rdata = count[1];
       RA_CNT_ISSUE1: access_rdata = count[2];
diff --git a/rtl/koshi_pkg.sv b/rtl/koshi_pkg.sv
index b2309ed..e83bda9 100644
--- a/rtl/koshi_pkg.sv
+++ b/rtl/koshi_pkg.sv
@@ -70,11 +70,15 @@ package koshi_pkg;
   localparam logic [15:0] RA_BIST_SIGNATURE_LO = 16'h0048;
   localparam logic [15:0] RA_BIST_SIGNATURE_HI = 16'h004C;
 
+  // release number in CONFIG [23:16]: major in [7:4], minor in [3:0]
+  localparam logic [7:0] RELEASE = 8'h12;
+
   // error cause bits
   localparam int ERR_NO_CREDIT = 0;
   localparam int ERR_LANE_TWICE = 1;
   localparam int ERR_LOAD_BANK = 2;
   localparam int ERR_KINDS = 3;
+  localparam int ERR_UNMAPPED = 3;
 
   // BIST status bits
   localparam int BS_BUSY = 0;
diff --git a/tb/koshi_iex_tb.sv b/tb/koshi_iex_tb.sv
index 8611f35..25b2d27 100644
--- a/tb/koshi_iex_tb.sv
+++ b/tb/koshi_iex_tb.sv
@@ -551,6 +551,14 @@ module koshi_iex_tb;
     if (reg_req !== 1'b1 || !port_live(reg_cycle)) request_sampled = 1'b0;
   end
 
+  // Follow every acknowledged access in the model
+  //
+  // An acknowledge answers exactly one performed access, and the host holds its fields until it sees the
+  // acknowledge. An access cut by a register-port reset may be performed without one, so those tests set the
+  // model themselves.
+  always @(posedge reg_ack)
+    if (started && reg_ack === 1'b1 && reg_req === 1'b1) rename.register_access(reg_write, reg_addr, reg_wdata);
+
   // Cycle in which the last request was performed, after a core reset that held it
   function automatic longint performed();
     longint k;
@@ -629,6 +637,28 @@ module koshi_iex_tb;
     if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
   endtask
 
+  // Check ERROR_CAUSE with bit 3 as given and bits 0 to 2 as rename recorded them
+  task automatic expect_cause(bit unmapped, string what);
+    bit [31:0] expected;
+    expected = {28'd0, unmapped, rename.error_cause[2:0]};
+    expect_reg(RA_ERROR_CAUSE, expected, what);
+    rename.error_cause[CAUSE_UNMAPPED] = unmapped;
+  endtask
+
+  // Read or write an address outside the register map, which reads 0
+  task automatic unmapped_access(bit write, bit [15:0] addr);
+    bit [31:0] value;
+    if (register_mapped(addr)) fail($sformatf("bench: address %h is mapped", addr));
+    reg_access(write, addr, $urandom, value);
+    if (!write && value !== 32'd0) fail($sformatf("unmapped address %h reads %h", addr, value));
+  endtask
+
+  function automatic bit [15:0] random_unmapped();
+    bit [15:0] addr;
+    do addr = ($urandom % 2) ? 16'($urandom) : 16'($urandom % 128); while (register_mapped(addr));
+    return addr;
+  endfunction
+
   // Change the entry limit, allowing either value while the write crosses
   task automatic set_limit(int value);
     int stored;
@@ -1529,7 +1559,7 @@ module koshi_iex_tb;
       write_reg(RA_ERROR_CAUSE, 32'd3);
       expect_reg(RA_ERROR_CAUSE, 32'(rename.error_cause), "ERROR_CAUSE after clearing other bits");
       write_reg(RA_ERROR_CAUSE, 32'd4);
-      rename.error_cause = 3'd0;
+      rename.error_cause[2:0] = 3'd0;
       expect_reg(RA_ERROR_CAUSE, 32'd0, "ERROR_CAUSE after clearing bit 2");
     end
 
@@ -1594,7 +1624,7 @@ module koshi_iex_tb;
     write_reg(RA_ERROR_CAUSE, 32'd0);
     expect_reg(RA_ERROR_CAUSE, 32'(rename.error_cause), "ERROR_CAUSE after writing 0");
     write_reg(RA_ERROR_CAUSE, 32'd2);
-    rename.error_cause = 3'd0;
+    rename.error_cause[2:0] = 3'd0;
     expect_reg(RA_ERROR_CAUSE, 32'd0, "ERROR_CAUSE after clearing bit 1");
 
     phase("dispatch beyond the credits held");
@@ -1626,7 +1656,7 @@ module koshi_iex_tb;
       expect_reg(RA_ERROR_CAUSE, 32'd3, "both dispatch errors in one group");
       expect_reg(RA_CNT_PROTOCOL_ERROR, 32'(rename.protocol_errors), "protocol errors");
       write_reg(RA_ERROR_CAUSE, 32'd7);
-      rename.error_cause = 3'd0;
+      rename.error_cause[2:0] = 3'd0;
     end
     set_limit(depth);
 
@@ -1655,43 +1685,90 @@ module koshi_iex_tb;
   // Register port
   task automatic test_regport();
     bit [31:0] patterns[4];
-    bit [15:0] unmapped[20];
+    bit [15:0] aliases[5];
+    bit [15:0] unmapped[32];
+    bit [15:0] read_only[5];
     bit [31:0] value;
     longint low;
     longint high;
 
     patterns = '{32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555, 32'hFFFF_FFFF};
+    aliases = '{16'h800C, 16'h008C, 16'h040C, 16'h000D, 16'h000E};
+    read_only = '{RA_CONFIG, RA_STATUS, RA_BIST_STATUS, RA_BIST_SIGNATURE_LO, RA_BIST_SIGNATURE_HI};
 
     phase("every register after reset");
-    expect_reg(RA_CONFIG, {16'd0, 8'd4, 8'(depth)}, "CONFIG");
+    expect_reg(RA_CONFIG, config_word(depth), "CONFIG");
     expect_reg(RA_STATUS, 32'd0, "STATUS with credits held");
     expect_reg(RA_BIST_CONTROL, 32'd0, "BIST_CONTROL");
     expect_reg(RA_BIST_SIGNATURE_LO, 32'd0, "BIST_SIGNATURE_LO");
     expect_reg(RA_BIST_SIGNATURE_HI, 32'd0, "BIST_SIGNATURE_HI");
     check_counters("after reset");
 
-    phase("unmapped addresses and read-only registers");
-    unmapped = '{16'h0034, 16'h0038, 16'h003C, 16'h0050, 16'h0100, 16'hFFFC, 16'h0006, 16'h0041, 16'h8004, 16'h0013,
-                 16'h0005, 16'h0054, 16'h0084, 16'h0204, 16'h0404, 16'h0804, 16'h1004, 16'h2004, 16'h4004, 16'h0058};
-    foreach (unmapped[i]) begin
-      write_reg(unmapped[i], $urandom);
-      expect_reg(unmapped[i], 32'd0, "unmapped address");
-    end
-    write_reg(RA_CONFIG, $urandom);
-    write_reg(RA_STATUS, $urandom);
-    write_reg(RA_BIST_STATUS, $urandom);
-    write_reg(RA_BIST_SIGNATURE_LO, $urandom);
-    write_reg(RA_BIST_SIGNATURE_HI, $urandom);
+    phase("mapped accesses leave ERROR_CAUSE bit 3 clear");
+    for (int addr = 0; addr <= 16'h004C; addr += 4) begin
+      if (!register_mapped(16'(addr))) continue;
+      read_reg(16'(addr), value);
+      expect_cause(1'b0, $sformatf("ERROR_CAUSE after reading %h", 16'(addr)));
+    end
+    foreach (read_only[i]) begin
+      write_reg(read_only[i], $urandom);
+      expect_cause(1'b0, $sformatf("ERROR_CAUSE after writing read-only %h", read_only[i]));
+    end
     write_reg(RA_BIST_CONTROL, 32'hFFFF_FFFE);
-    expect_reg(RA_CONFIG, {16'd0, 8'd4, 8'(depth)}, "CONFIG after writes");
+    write_reg(RA_ENTRY_LIMIT, 32'(depth));
+    write_reg(RA_CNT_REPLAY, 32'd0);
+    write_reg(RA_ERROR_CAUSE, 32'hFFFF_FFF7);
+    expect_cause(1'b0, "ERROR_CAUSE after mapped writes");
+
+    // Clear bit 3 in four ways, and once go straight on to the next unmapped access
+    phase("unmapped accesses set ERROR_CAUSE bit 3");
+    unmapped = '{16'h0034, 16'h0038, 16'h003C, 16'h0050, 16'h0054, 16'h0058, 16'h007C, 16'h0100, 16'hFFFC,
+                 16'h0001, 16'h0002, 16'h0003, 16'h0005, 16'h0006, 16'h000D, 16'h0013, 16'h0041, 16'h004E, 16'h004F,
+                 16'h0080, 16'h0084, 16'h008C, 16'h0104, 16'h0204, 16'h0404, 16'h0804, 16'h1004, 16'h2004, 16'h4004,
+                 16'h8000, 16'h8004, 16'h800C};
+    foreach (unmapped[i]) begin
+      for (int write = 0; write < 2; write++) begin
+        string what;
+        what = $sformatf("%s %h", write ? "write to" : "read of", unmapped[i]);
+        unmapped_access(write[0], unmapped[i]);
+        expect_cause(1'b1, {"ERROR_CAUSE after a ", what});
+        case ((2 * i + write) % 4)
+          0: begin
+            write_reg(RA_ERROR_CAUSE, 32'h8);
+            expect_cause(1'b0, {"ERROR_CAUSE cleared after a ", what});
+          end
+          1: begin
+            write_reg(RA_ERROR_CAUSE, 32'h0);
+            expect_cause(1'b1, {"ERROR_CAUSE after writing 0 to it, ", what});
+            write_reg(RA_ERROR_CAUSE, 32'h7);
+            expect_cause(1'b1, {"ERROR_CAUSE after writing 7 to it, ", what});
+            write_reg(RA_ERROR_CAUSE, 32'h8);
+          end
+          2: begin
+            write_reg(RA_ERROR_CAUSE, 32'hFFFF_FFFF);
+            expect_cause(1'b0, {"ERROR_CAUSE cleared by ones after a ", what});
+          end
+          default: begin
+            write_reg(RA_ERROR_CAUSE, 32'hFFFF_FFF7);
+            expect_cause(1'b1, {"ERROR_CAUSE after writing ones but bit 3, ", what});
+            write_reg(RA_ERROR_CAUSE, {28'($urandom), 4'h8});
+            expect_cause(1'b0, {"ERROR_CAUSE cleared by bit 3 with high bits after a ", what});
+          end
+        endcase
+      end
+    end
+    unmapped_access(1'b1, 16'h0844);
+    expect_cause(1'b1, "ERROR_CAUSE after the last unmapped access");
+    expect_reg(RA_CONFIG, config_word(depth), "CONFIG after writes");
     expect_reg(RA_ENTRY_LIMIT, 32'(depth), "ENTRY_LIMIT after writes elsewhere");
     expect_reg(RA_BIST_STATUS, 32'd0, "BIST_STATUS after writes");
     expect_reg(RA_BIST_SIGNATURE_LO, 32'd0, "BIST_SIGNATURE_LO after writes");
     expect_reg(RA_BIST_SIGNATURE_HI, 32'd0, "BIST_SIGNATURE_HI after writes");
+    expect_reg(RA_CNT_PROTOCOL_ERROR, 32'd0, "CNT_PROTOCOL_ERROR after unmapped accesses");
     check_counters("after writes to other addresses");
 
     phase("entry limit values");
-    foreach (unmapped[i]) begin
+    for (int i = 0; i < 20; i++) begin
       int v;
       v = (i == 0) ? 255 : ((i == 1) ? depth + 1 : int'($urandom % 40));
       set_limit(v);
@@ -1704,6 +1781,9 @@ module koshi_iex_tb;
     random_traffic(800);
     wait_quiet();
     check_counters("after traffic");
+    expect_cause(1'b1, "ERROR_CAUSE bit 3 kept through traffic");
+    write_reg(RA_ERROR_CAUSE, 32'h8);
+    expect_cause(1'b0, "ERROR_CAUSE bit 3 cleared after traffic");
 
     phase("counter bit patterns");
     for (int k = 0; k < 9; k++) begin
@@ -1749,11 +1829,11 @@ module koshi_iex_tb;
       error_stream = 1'b0;
       wait_quiet();
       if (sample_exact) begin
-        rename.error_cause = 3'b001;
+        rename.error_cause[2:0] = 3'b001;
         expect_reg(RA_ERROR_CAUSE, 32'd1, "ERROR_CAUSE cleared in the cycle of a new error");
       end
       write_reg(RA_ERROR_CAUSE, 32'd1);
-      rename.error_cause = 3'b000;
+      rename.error_cause[2:0] = 3'b000;
       expect_reg(RA_ERROR_CAUSE, 32'd0, "ERROR_CAUSE after a clear without an error");
       expect_reg(RA_CNT_PROTOCOL_ERROR, 32'(rename.protocol_errors), "CNT_PROTOCOL_ERROR after the error stream");
 
@@ -1775,7 +1855,26 @@ module koshi_iex_tb;
         rename.protocol_errors = value;
       end
       write_reg(RA_ERROR_CAUSE, 32'd7);
-      rename.error_cause = 3'b000;
+      rename.error_cause[2:0] = 3'b000;
+      expect_cause(1'b0, "ERROR_CAUSE before an unmapped access among dispatch errors");
+
+      // an unmapped access performed in a cycle that records a dispatch error
+      error_stream_until = NEVER;
+      error_stream = 1'b1;
+      wait_cycles(5);
+      error_stream_extra = 5;
+      unmapped_access(1'b0, 16'h0050);
+      error_stream = 1'b0;
+      error_stream_extra = 0;
+      wait_quiet();
+      expect_reg(RA_ERROR_CAUSE, 32'h9, "ERROR_CAUSE after an unmapped access among dispatch errors");
+      expect_reg(RA_CNT_PROTOCOL_ERROR, 32'(rename.protocol_errors),
+                 "CNT_PROTOCOL_ERROR after an unmapped access among dispatch errors");
+      write_reg(RA_ERROR_CAUSE, 32'd1);
+      rename.error_cause[2:0] = 3'b000;
+      expect_cause(1'b1, "ERROR_CAUSE after clearing bit 0 beside bit 3");
+      write_reg(RA_ERROR_CAUSE, 32'h8);
+      expect_cause(1'b0, "ERROR_CAUSE after clearing bit 3");
       set_limit(depth);
     end
 
@@ -1870,19 +1969,31 @@ module koshi_iex_tb;
       a = op_ri(fresh(0), old(1), $urandom, FN_ADD);
       twin = rename.junk_uop(0);
       mark = marker(fresh(2), {$urandom, $urandom});
+      unmapped_access(1'b0, 16'h0034);
       wait_credits(4);
       void'(push(a, twin));
       r = push(mark) + 2;
       rename.place_load(r, 0, mark.dst, mark.load_data);
       rename.place_load(r, 1, {2'd2, 6'($urandom)}, {$urandom, $urandom});
       wait_quiet();
-      expect_reg(RA_ERROR_CAUSE, 32'd6, "ERROR_CAUSE after two errors");
+      expect_reg(RA_ERROR_CAUSE, 32'hE, "ERROR_CAUSE after two errors and an unmapped access");
+      expect_reg(RA_CNT_PROTOCOL_ERROR, 32'(rename.protocol_errors), "CNT_PROTOCOL_ERROR beside bit 3");
+
+      // unmapped writes of ones near ERROR_CAUSE clear nothing
+      foreach (aliases[i]) write_reg(aliases[i], 32'hFFFF_FFFF);
+      expect_reg(RA_ERROR_CAUSE, 32'hE, "ERROR_CAUSE after writing ones to addresses near it");
       write_reg(RA_ERROR_CAUSE, 32'd2);
-      expect_reg(RA_ERROR_CAUSE, 32'd4, "ERROR_CAUSE after clearing bit 1");
+      expect_reg(RA_ERROR_CAUSE, 32'hC, "ERROR_CAUSE after clearing bit 1");
+      write_reg(RA_ERROR_CAUSE, 32'h8);
+      expect_reg(RA_ERROR_CAUSE, 32'h4, "ERROR_CAUSE after clearing bit 3 beside bit 2");
+      unmapped_access(1'b1, 16'h0041);
+      expect_reg(RA_ERROR_CAUSE, 32'hC, "ERROR_CAUSE bit 3 set again beside bit 2");
+      write_reg(RA_ERROR_CAUSE, 32'hFFFF_FFF0);
+      expect_reg(RA_ERROR_CAUSE, 32'hC, "ERROR_CAUSE after writing unused bits");
       write_reg(RA_ERROR_CAUSE, 32'hFFFF_FFF8);
-      expect_reg(RA_ERROR_CAUSE, 32'd4, "ERROR_CAUSE after writing unused bits");
+      expect_reg(RA_ERROR_CAUSE, 32'h4, "ERROR_CAUSE after writing ones above bit 2");
       write_reg(RA_ERROR_CAUSE, 32'd4);
-      rename.error_cause = 3'd0;
+      rename.error_cause[2:0] = 3'd0;
       expect_reg(RA_ERROR_CAUSE, 32'd0, "ERROR_CAUSE cleared");
     end
 
@@ -1891,9 +2002,10 @@ module koshi_iex_tb;
     for (int trial = 0; trial < 24; trial++) begin
       bit [15:0] addr;
       addr = 16'(4 * ($urandom % 20));
+      if (trial % 4 == 3) unmapped_access(1'($urandom), random_unmapped());
       read_reg(addr, value);
       case (addr)
-        RA_CONFIG: if (value != {16'd0, 8'd4, 8'(depth)}) fail($sformatf("CONFIG reads %h under traffic", value));
+        RA_CONFIG: if (value != config_word(depth)) fail($sformatf("CONFIG reads %h under traffic", value));
         RA_ENTRY_LIMIT: if (value != depth) fail($sformatf("ENTRY_LIMIT reads %h under traffic", value));
         RA_STATUS: if (value[31:1] != 0) fail($sformatf("STATUS reads %h under traffic", value));
         RA_BIST_STATUS: if (value != 0) fail($sformatf("BIST_STATUS reads %h under traffic", value));
@@ -1924,7 +2036,7 @@ module koshi_iex_tb;
       #5;
       test_clk_on = 1'b1;
       u_host.access(1'b0, RA_CONFIG, 32'd0, 1, value, ok);
-      if (!ok || value != {16'd0, 8'd4, 8'(depth)}) fail($sformatf("CONFIG reads %h in capture mode", value));
+      if (!ok || value != config_word(depth)) fail($sformatf("CONFIG reads %h in capture mode", value));
       u_host.access(1'b1, RA_CNT_REPLAY, 32'h5A5A_0F0F, 1, value, ok);
       u_host.access(1'b0, RA_CNT_REPLAY, 32'd0, 1, value, ok);
       if (!ok || value != 32'h5A5A_0F0F) fail($sformatf("CNT_REPLAY reads %h after a write in capture mode", value));
@@ -1958,11 +2070,24 @@ module koshi_iex_tb;
 
     init_registers();
 
+    phase("ERROR_CAUSE bit 3 through each reset alone while idle");
+    unmapped_access(1'b0, 16'h0050);
+    expect_cause(1'b1, "ERROR_CAUSE after an unmapped read");
+    port_reset(5);
+    wait_port_ready();
+    expect_cause(1'b1, "ERROR_CAUSE bit 3 after a register-port reset while idle");
+    core_reset(8);
+    wait_out_of_reset();
+    expect_cause(1'b0, "ERROR_CAUSE bit 3 after a core reset while idle");
+    init_registers();
+
     phase("core reset in mid-traffic");
     for (int trial = 0; trial < 3; trial++) begin
       set_limit(20 + trial);
       rename.mode = GEN_RANDOM;
       wait_cycles(100 + $urandom % 200);
+      unmapped_access(trial[0], random_unmapped());
+      expect_cause(1'b1, "ERROR_CAUSE bit 3 before a core reset in mid-traffic");
       junk = 1'b1;
       core_reset(8);
       junk = 1'b0;
@@ -2004,7 +2129,7 @@ module koshi_iex_tb;
       expect_reg(RA_ERROR_CAUSE, 32'd1, "dispatch in the first cycle out of reset");
       check_counters("after a dispatch out of reset");
       write_reg(RA_ERROR_CAUSE, 32'd1);
-      rename.error_cause = 3'd0;
+      rename.error_cause[2:0] = 3'd0;
       init_registers();
     end
 
@@ -2014,10 +2139,12 @@ module koshi_iex_tb;
       set_limit(6 + trial);
       rename.mode = GEN_RANDOM;
       wait_cycles(50 + $urandom % 100);
+      if (trial == 0) unmapped_access(1'b1, random_unmapped());
       port_reset(5);
       wait_port_ready();
       u_host.access(1'b0, RA_ENTRY_LIMIT, 32'd0, 0, value, ok);
       if (!ok || value != depth) fail($sformatf("ENTRY_LIMIT reads %0d right after a register-port reset", value));
+      expect_cause(1'b1, "ERROR_CAUSE bit 3 kept through a register-port reset in mid-traffic");
       wait_cycles(100);
     end
     wait_quiet();
@@ -2029,6 +2156,7 @@ module koshi_iex_tb;
       set_limit(10);
       rename.mode = GEN_RANDOM;
       wait_cycles(150);
+      unmapped_access(1'b0, random_unmapped());
       fork
         core_reset(8);
         port_reset(5);
@@ -2041,12 +2169,21 @@ module koshi_iex_tb;
       init_registers();
     end
 
+    // Odd trials cut an unmapped write instead, which sets bit 3 at most once and surely if acknowledged
     phase("register-port reset in each cycle of a transfer");
     for (int k = 0; k < 10; k++) begin
       bit ok;
       bit [31:0] seen;
+      bit [15:0] addr;
+      if (k % 2 == 0) begin
+        addr = RA_ENTRY_LIMIT;
+        unmapped_access(1'b0, random_unmapped());
+      end else begin
+        addr = random_unmapped();
+        write_reg(RA_ERROR_CAUSE, 32'h8);
+      end
       fork
-        u_host.access(1'b1, RA_ENTRY_LIMIT, 32'(4 + k), 1, seen, ok);
+        u_host.access(1'b1, addr, 32'(4 + k), 1, seen, ok);
         begin
           @(posedge reg_req);
           repeat (k) @(negedge reg_clk);
@@ -2055,31 +2192,70 @@ module koshi_iex_tb;
       join
       wait_port_ready();
       u_host.access(1'b0, RA_CONFIG, 32'd0, 0, value, ok);
-      if (!ok || value != {16'd0, 8'd4, 8'(depth)}) fail($sformatf("CONFIG reads %h right after a register-port reset", value));
+      if (!ok || value != config_word(depth)) fail($sformatf("CONFIG reads %h right after a register-port reset", value));
       expect_reg(RA_ENTRY_LIMIT, 32'(depth), "ENTRY_LIMIT after a register-port reset in a transfer");
+      if (k % 2 == 0) begin
+        expect_cause(1'b1, "ERROR_CAUSE bit 3 kept through a register-port reset in a transfer");
+      end else begin
+        read_reg(RA_ERROR_CAUSE, value);
+        $display("unmapped write cut by a register-port reset in reg_clk cycle %0d: %s, bit 3 %0d", k,
+                 rename.error_cause[CAUSE_UNMAPPED] ? "acknowledged" : "no acknowledge", value[CAUSE_UNMAPPED]);
+        if (value[31:CAUSE_UNMAPPED + 1] != 0 || value[2:0] != rename.error_cause[2:0]
+            || (rename.error_cause[CAUSE_UNMAPPED] && !value[CAUSE_UNMAPPED]))
+          fail($sformatf("ERROR_CAUSE reads %h after an unmapped write cut by a register-port reset", value));
+        rename.error_cause[CAUSE_UNMAPPED] = value[CAUSE_UNMAPPED];
+      end
     end
 
+    // Even trials read an unmapped address with bit 3 already set, and with the reset near the sampling edge,
+    // so that bit 3 reads 1 after the reset only when the read waited for the reset to end.
     phase("core reset in each cycle of a transfer");
     for (int k = 0; k < 12; k++) begin
       bit ok;
       bit [31:0] seen;
+      bit [15:0] addr;
+      int delay;
       rename.mode = GEN_RANDOM;
       wait_cycles(20);
+      addr = RA_CONFIG;
+      delay = k * 7 + $urandom % 7;
+      if (k % 2 == 0) begin
+        unmapped_access(1'b1, random_unmapped());
+        addr = random_unmapped();
+        delay = k / 2 + $urandom % 5;
+      end
       fork
-        u_host.access(1'b0, RA_CONFIG, 32'd0, 1, seen, ok);
+        u_host.access(1'b0, addr, 32'd0, 1, seen, ok);
         begin
           @(posedge reg_req);
-          repeat (k * 7 + $urandom % 7) @(cycle_done);
+          repeat (delay) @(cycle_done);
           core_reset(8);
         end
       join
-      if (!ok || seen != {16'd0, 8'd4, 8'(depth)}) fail($sformatf("CONFIG read cut by a core reset returns %h", seen));
+      if (!ok || seen != (addr == RA_CONFIG ? config_word(depth) : 32'd0))
+        fail($sformatf("read of %h cut by a core reset returns %h", addr, seen));
       wait_out_of_reset();
+      if (addr != RA_CONFIG) begin
+        bit after;
+        bit exact;
+        longint done;
+        done = performed();
+        exact = sample_exact;
+        after = done >= out_of_reset;
+        read_reg(RA_ERROR_CAUSE, value);
+        $display("unmapped read cut by a core reset performed in cycle %0d (%s), reset from %0d to %0d, bit 3 %0d",
+                 done, exact ? "timed" : "not timed", reset_fall, out_of_reset, value[CAUSE_UNMAPPED]);
+        if (value[31:CAUSE_UNMAPPED + 1] != 0 || value[2:0] != 3'd0
+            || (exact && value[CAUSE_UNMAPPED] != after))
+          fail($sformatf("ERROR_CAUSE reads %h after an unmapped read %s a core reset", value,
+                         after ? "held through" : "performed before"));
+        rename.error_cause[CAUSE_UNMAPPED] = value[CAUSE_UNMAPPED];
+      end
       init_registers();
     end
 
     phase("access held through a core reset, performed in its first cycle out of reset");
-    for (int k = 0; k < 10; k++) begin
+    for (int k = 0; k < 12; k++) begin
       bit [31:0] seen;
       bit [15:0] addr;
       bit [31:0] expected;
@@ -2088,12 +2264,14 @@ module koshi_iex_tb;
       set_limit(limit);
       rename.mode = GEN_RANDOM;
       wait_cycles(30 + $urandom % 40);
-      case (k % 5)
+      unmapped_access(1'b0, random_unmapped());
+      case (k % 6)
         0: addr = RA_CNT_CYCLES;
         1: addr = RA_STATUS;
         2: addr = RA_ERROR_CAUSE;
         3: addr = RA_BIST_STATUS;
-        default: addr = RA_CNT_PROTOCOL_ERROR;
+        4: addr = RA_CNT_PROTOCOL_ERROR;
+        default: addr = random_unmapped();
       endcase
 
       // STATUS in R reads idle only when no credit is granted in R
@@ -2101,7 +2279,7 @@ module koshi_iex_tb;
       @(posedge reg_clk);
       wait_cycles(5 + k % 3);
       fork
-        core_reset(8 + (k / 5) * 9);
+        core_reset(8 + (k / 6) * 9);
         begin
           @(negedge rst_n);
           held_access(1'b0, addr, 32'd0, seen);
@@ -2114,6 +2292,7 @@ module koshi_iex_tb;
       if (seen !== expected)
         fail($sformatf("register %h reads %h in the first cycle out of reset, expected %h", addr, seen, expected));
       wait_out_of_reset();
+      expect_cause(!register_mapped(addr), $sformatf("ERROR_CAUSE after a read of %h held through a core reset", addr));
       if (limit == 0) set_limit(depth);
       init_registers();
     end
@@ -2133,7 +2312,63 @@ module koshi_iex_tb;
       join
       wait_port_ready();
       u_host.access(1'b0, RA_CONFIG, 32'd0, 0, value, ok);
-      if (!ok || value != {16'd0, 8'd4, 8'(depth)}) fail($sformatf("CONFIG reads %h after a request in reset", value));
+      if (!ok || value != config_word(depth)) fail($sformatf("CONFIG reads %h after a request in reset", value));
+    end
+
+    phase("unmapped request raised in a register-port reset");
+    begin
+      bit [31:0] seen;
+      write_reg(RA_ERROR_CAUSE, 32'h8);
+      expect_cause(1'b0, "ERROR_CAUSE before an unmapped request in a register-port reset");
+      fork
+        port_reset(6);
+        begin
+          @(negedge reg_rst_n);
+          #1;
+          held_access(1'b0, 16'h2004, 32'd0, seen);
+        end
+      join
+      if (seen != 32'd0) fail($sformatf("unmapped address 2004 reads %h after a register-port reset", seen));
+      expect_cause(1'b1, "ERROR_CAUSE after an unmapped request held through a register-port reset");
+    end
+
+    // A core reset inside the port reset clears bit 3 after the first access, so only the access repeated from W
+    // can set it again.
+    phase("unmapped request performed, held through a register-port reset and performed again");
+    begin
+      int waited;
+      wait_quiet();
+      write_reg(RA_ERROR_CAUSE, 32'h8);
+      expect_cause(1'b0, "ERROR_CAUSE before an unmapped request held through a register-port reset");
+      u_host.hold_in_reset = 1'b1;
+      u_host.raise(1'b1, 16'h003C, $urandom);
+      waited = 0;
+      while (reg_ack !== 1'b1) begin
+        @(negedge reg_clk);
+        if (++waited > 400) fail("unmapped request not acknowledged before the register-port reset");
+      end
+      fork
+        port_reset(6);
+        begin
+          @(negedge reg_rst_n);
+          wait_cycles(4);
+          core_reset(8);
+        end
+      join
+      waited = 0;
+      while (reg_ack !== 1'b1) begin
+        @(negedge reg_clk);
+        if (++waited > 400) fail("unmapped request held through a register-port reset not acknowledged again");
+      end
+      u_host.lower();
+      u_host.hold_in_reset = 1'b0;
+      while (reg_ack !== 1'b0) begin
+        @(negedge reg_clk);
+        if (++waited > 800) fail("reg_ack stays high after an unmapped request held through a register-port reset");
+      end
+      wait_out_of_reset();
+      expect_cause(1'b1, "ERROR_CAUSE after an unmapped request performed again from W");
+      init_registers();
     end
 
     // The core side performs the request within the reg_clk cycle after the pulse, and the port reset must
@@ -2151,7 +2386,7 @@ module koshi_iex_tb;
       join
       repeat (8) @(negedge reg_clk);
       if (reg_ack !== 1'b0) fail($sformatf("reg_ack %b after a request cut by a port reset pulse", reg_ack));
-      if (seen != {16'd0, 8'd4, 8'(depth)})
+      if (seen != config_word(depth))
         fail($sformatf("CONFIG reads %h through a register-port reset pulse", seen));
       expect_reg(RA_ENTRY_LIMIT, 32'(depth), "ENTRY_LIMIT after a register-port reset pulse");
     end
@@ -2355,7 +2590,7 @@ module koshi_iex_tb;
     expect_reg(RA_STATUS, 32'd0, "STATUS after BIST with credits granted");
     expect_reg(RA_ERROR_CAUSE, 32'd1, "ERROR_CAUSE after a dispatch during BIST");
     write_reg(RA_ERROR_CAUSE, 32'd1);
-    rename.error_cause = 3'd0;
+    rename.error_cause[2:0] = 3'd0;
     $display("BIST signature %h", signature);
 
     phase("traffic after BIST");
@@ -2492,6 +2727,8 @@ module koshi_iex_tb;
         set_limit(1 + $urandom % depth);
         wait_cycles(200 + $urandom % 400);
       end
+      if ($urandom % 4 == 0) write_reg(RA_ERROR_CAUSE, 32'h8);
+      if ($urandom % 2 == 0) unmapped_access(1'($urandom), random_unmapped());
       case ($urandom % 4)
         0: begin
           core_reset(8 + $urandom % 4);
@@ -2630,8 +2867,8 @@ module koshi_iex_tb;
     // Learn the depth
     phase("read the configuration");
     read_reg(RA_CONFIG, value);
-    if (value[15:8] != 8'd4 || value[31:16] != 16'd0 || value[7:0] < 24 || value[7:0] > 40)
-      fail($sformatf("CONFIG reads %h", value));
+    if (value[31:8] != {8'd0, RELEASE_NUMBER, 8'd4} || value[7:0] < 24 || value[7:0] > 40)
+      fail($sformatf("CONFIG reads %h, expected release %h and 4 lanes", value, RELEASE_NUMBER));
     depth = value[7:0];
     entry_limit = depth;
     limit_low = depth;
diff --git a/tb/koshi_rename_pkg.sv b/tb/koshi_rename_pkg.sv
index 35fe733..446fb90 100644
--- a/tb/koshi_rename_pkg.sv
+++ b/tb/koshi_rename_pkg.sv
@@ -32,7 +32,7 @@ package koshi_rename_pkg;
     int rob_next;
     int recent[$];
     int protocol_errors;
-    bit [2:0] error_cause;
+    bit [3:0] error_cause;
     longint load_holds;
     longint accepted;
     longint dropped;
@@ -92,7 +92,7 @@ package koshi_rename_pkg;
       for (int r = 0; r < 256; r++) rob_busy[r] = 1'b0;
       rob_next = 0;
       protocol_errors = 0;
-      error_cause = 3'b000;
+      error_cause = 4'b0000;
       clear_counts();
     endfunction
 
@@ -108,6 +108,14 @@ package koshi_rename_pkg;
       $display("ERROR %s", text);
     endfunction
 
+    // Follow an acknowledged register access. Bit 3 counts no protocol error.
+    function void register_access(bit write, bit [15:0] addr, bit [31:0] wdata);
+      if (!register_mapped(addr))
+        error_cause[CAUSE_UNMAPPED] = 1'b1;
+      else if (write && addr == RA_ERROR_CAUSE && wdata[CAUSE_UNMAPPED])
+        error_cause[CAUSE_UNMAPPED] = 1'b0;
+    endfunction
+
     function bit quiet();
       return script.size() == 0 && plan.size() == 0 && board.empty();
     endfunction
diff --git a/tb/koshi_tb_regport.sv b/tb/koshi_tb_regport.sv
index 8cf87f5..181ab03 100644
--- a/tb/koshi_tb_regport.sv
+++ b/tb/koshi_tb_regport.sv
@@ -21,6 +21,7 @@ module koshi_tb_regport (
   string first_error;
   bit busy;
   bit aborted;
+  bit hold_in_reset;
 
   initial begin
     reg_req = 1'b0;
@@ -36,6 +37,7 @@ module koshi_tb_regport (
     first_error = "";
     busy = 1'b0;
     aborted = 1'b0;
+    hold_in_reset = 1'b0;
   end
 
   function automatic void error(string text);
@@ -44,10 +46,10 @@ module koshi_tb_regport (
     $display("ERROR %s", text);
   endfunction
 
-  // Drop the request at once when the port reset asserts
+  // Drop the request at once when the port reset asserts, unless a test holds it through the reset
   always @(negedge reg_rst_n) begin
     if (busy) aborted = 1'b1;
-    reg_req = 1'b0;
+    if (!hold_in_reset) reg_req = 1'b0;
   end
 
   // Run one four-phase transfer, starting after idle reg_clk cycles
