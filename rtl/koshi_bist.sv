// Memory BIST controller

module koshi_bist
  import koshi_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          core_rst,
  input  logic                          start,
  input  logic                          idle,
  input  logic [MACROS-1:0][DATA_W-1:0] ram_rdata,
  output logic                          active,
  output logic                          ren,
  output logic [RAM_ADDR_W-1:0]         raddr,
  output logic                          wen,
  output logic [RAM_ADDR_W-1:0]         waddr,
  output logic [DATA_W-1:0]             wdata,
  output logic [3:0]                    status,
  output logic [DATA_W-1:0]             signature
);

  // March C- elements, bit e for element e
  // Every row takes a read cycle then a write cycle, in every element, so no
  // edge carries both a read and a write.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [RAM_ADDR_W-1:0] LAST_ROW = RAM_ADDR_W'(RAM_WORDS - 1);
  localparam logic [7:0] DOWN = 8'b0001_1000;
  localparam logic [7:0] READS = 8'b0011_1110;
  localparam logic [7:0] WRITES = 8'b0001_1111;
  localparam logic [7:0] WRITE_ONES = 8'b0000_1010;
  localparam logic [7:0] READ_ONES = 8'b0001_0100;

  // Pattern LFSR and signature polynomial
  // Both use x^64 + x^4 + x^3 + x + 1, the pattern in Fibonacci form with a
  // nonzero seed and the signature in Galois form ("LFSR / PRBS - RTL
  // Implementation Notes", sections 1 and 2).
  localparam logic [DATA_W-1:0] SEED = 64'h0123_4567_89AB_CDEF;
  localparam logic [DATA_W-1:0] MISR_TAPS = 64'h0000_0000_0000_001B;

  function automatic logic [DATA_W-1:0] pattern_forward(input logic [DATA_W-1:0] p);
    pattern_forward = {p[62:0], p[63] ^ p[62] ^ p[60] ^ p[59]};
  endfunction

  function automatic logic [DATA_W-1:0] pattern_backward(input logic [DATA_W-1:0] p);
    pattern_backward = {p[0] ^ p[63] ^ p[61] ^ p[60], p[63:1]};
  endfunction

  function automatic logic [DATA_W-1:0] pattern_at(input int steps);
    pattern_at = SEED;
    for (int i = 0; i < steps; i++)
      pattern_at = pattern_forward(pattern_at);
  endfunction

  localparam logic [DATA_W-1:0] SEED_LAST = pattern_at(RAM_WORDS - 1);

  function automatic logic [DATA_W-1:0] misr_step(input logic [DATA_W-1:0] m);
    misr_step = {m[62:0], 1'b0} ^ (m[63] ? MISR_TAPS : '0);
  endfunction

  logic                  busy;
  logic                  done;
  logic                  fail;
  logic                  refused;
  logic                  write_cycle;
  logic [2:0]            element;
  logic [RAM_ADDR_W-1:0] address;
  logic [DATA_W-1:0]     pattern;
  logic                  accept;
  logic                  down;
  logic                  next_down;
  logic                  last_row;
  logic                  row_end;
  logic                  finish;
  logic                  check;
  logic [DATA_W-1:0]     expected;
  logic [DATA_W-1:0]     all_ones;
  logic [DATA_W-1:0]     any_one;
  logic                  mismatch;
  logic [DATA_W-1:0]     folded;
  logic                  pattern_clk;
  logic                  signature_clk;

  // Decode the element
  assign accept = start & idle & !busy;
  assign down = DOWN[element];
  assign next_down = DOWN[element + 3'd1];
  assign last_row = address == (down ? '0 : LAST_ROW);
  assign row_end = busy & write_cycle;
  assign finish = row_end & last_row & (element == LAST_ELEMENT);
  assign check = row_end & READS[element];

  // Drive the macros
  // Every output is zero while idle, which the macro wrappers rely on.
  assign active = busy;
  assign ren = busy & !write_cycle & READS[element];
  assign wen = row_end & WRITES[element];
  assign raddr = address & {RAM_ADDR_W{busy}};
  assign waddr = address & {RAM_ADDR_W{busy}};
  assign wdata = (pattern ^ {DATA_W{WRITE_ONES[element]}}) & {DATA_W{busy}};

  // Sequence the rows
  always_ff @(posedge clk) begin
    if (core_rst)
      busy <= 1'b0;
    else if (accept)
      busy <= 1'b1;
    else if (finish)
      busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    write_cycle <= busy & !write_cycle;
  end

  // Step address and background once per row
  koshi_clock_gate u_pattern_gate (
    .clk(clk),
    .enable(accept | row_end),
    .test_enable(scan_en),
    .gclk(pattern_clk)
  );

  // Reload at each element start, so row a always gets background a
  always_ff @(posedge pattern_clk) begin
    if (accept) begin
      element <= '0;
      address <= '0;
      pattern <= SEED;
    end else if (last_row) begin
      element <= element + 3'd1;
      address <= next_down ? LAST_ROW : '0;
      pattern <= next_down ? SEED_LAST : SEED;
    end else if (down) begin
      address <= address - 1'b1;
      pattern <= pattern_backward(pattern);
    end else begin
      address <= address + 1'b1;
      pattern <= pattern_forward(pattern);
    end
  end

  // Compare the twelve words bit by bit
  assign expected = pattern ^ {DATA_W{READ_ONES[element]}};

  always_comb begin
    all_ones = '1;
    any_one = '0;
    for (int i = 0; i < MACROS; i++) begin
      all_ones = all_ones & ram_rdata[i];
      any_one = any_one | ram_rdata[i];
    end
  end

  assign mismatch = |((expected & ~all_ones) | (~expected & any_one));

  // Fold the words one step apart
  // Folding w0 first and w11 last gives A^12 sig ^ A^11 w0 ^ ... ^ w11, so
  // equal errors in two macros land in different bits ("LFSR Applications",
  // Built-In Self-Test: Patterns in, a Signature Out).
  always_comb begin
    folded = signature;
    for (int i = 0; i < MACROS; i++)
      folded = misr_step(folded) ^ ram_rdata[i];
  end

  koshi_clock_gate u_signature_gate (
    .clk(clk),
    .enable(core_rst | accept | check),
    .test_enable(scan_en),
    .gclk(signature_clk)
  );

  always_ff @(posedge signature_clk) begin
    if (core_rst | accept)
      signature <= '0;
    else
      signature <= folded;
  end

  // Keep the status
  always_ff @(posedge clk) begin
    if (core_rst | accept) begin
      done <= 1'b0;
      fail <= 1'b0;
      refused <= 1'b0;
    end else begin
      if (finish)
        done <= 1'b1;
      if (check & mismatch)
        fail <= 1'b1;
      if (start)
        refused <= 1'b1;
    end
  end

  assign status[BS_BUSY] = busy;
  assign status[BS_DONE] = done;
  assign status[BS_FAIL] = fail;
  assign status[BS_REFUSED] = refused;

endmodule
