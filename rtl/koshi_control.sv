// Register port, settings, counters and BIST

module koshi_control
  import koshi_pkg::*;
#(
  parameter int DEPTH = DEPTH_DEFAULT
) (
  input  logic                          reg_gclk,
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          core_rst,
  input  logic                          reg_rst,
  input  logic                          reg_rst_core,
  input  logic                          reg_req,
  input  logic                          reg_write,
  input  logic [15:0]                   reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_ack,
  output logic [31:0]                   reg_rdata,
  input  logic [LANES-1:0]              ev_issue,
  input  logic [LANES-1:0]              ev_replay,
  input  logic [LANES-1:0]              ev_bank_conflict,
  input  logic [LANES-1:0]              ev_load_hold,
  input  logic [ERR_KINDS-1:0]          ev_error,
  input  logic                          idle,
  input  logic [MACROS-1:0][DATA_W-1:0] ram_rdata,
  output logic [7:0]                    entry_limit,
  output logic                          bist_active,
  output logic                          bist_ren,
  output logic [RAM_ADDR_W-1:0]         bist_raddr,
  output logic                          bist_wen,
  output logic [RAM_ADDR_W-1:0]         bist_waddr,
  output logic [DATA_W-1:0]             bist_wdata
);

  localparam logic [7:0] LIMIT_MAX = 8'(DEPTH);

  logic                 access;
  logic                 access_write;
  logic [15:0]          access_addr;
  logic [31:0]          access_wdata;
  logic [31:0]          access_rdata;
  logic                 write;
  logic [8:0]           count_write;
  logic [8:0][31:0]     count;
  logic [ERR_KINDS-1:0] error_cause;
  logic                 mapped;
  logic                 error_unmapped;
  logic                 bist_start;
  logic [3:0]           bist_status;
  logic [DATA_W-1:0]    bist_signature;

  koshi_regport u_regport (
    .reg_gclk(reg_gclk),
    .reg_rst(reg_rst),
    .clk(clk),
    .core_rst(core_rst),
    .reg_rst_core(reg_rst_core),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .access(access),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  assign write = access & access_write;

  // Keep the entry limit through a core reset
  always_ff @(posedge clk) begin
    if (reg_rst_core)
      entry_limit <= LIMIT_MAX;
    else if (write && access_addr == RA_ENTRY_LIMIT)
      entry_limit <= (access_wdata[7:0] > LIMIT_MAX) ? LIMIT_MAX : access_wdata[7:0];
  end

  // Collect errors, write one to clear
  // An error in the cycle of the clearing write stays set.
  always_ff @(posedge clk) begin
    if (core_rst)
      error_cause <= '0;
    else if (write && access_addr == RA_ERROR_CAUSE)
      error_cause <= (error_cause & ~access_wdata[ERR_KINDS-1:0]) | ev_error;
    else
      error_cause <= error_cause | ev_error;
  end

  // Record an access to an address outside the register map, write one to
  // clear. A clearing write is itself mapped, so the two never meet.
  always_comb begin
    case (access_addr)
      RA_CONFIG, RA_ENTRY_LIMIT, RA_STATUS, RA_ERROR_CAUSE, RA_CNT_CYCLES, RA_CNT_ISSUE0, RA_CNT_ISSUE1,
      RA_CNT_ISSUE2, RA_CNT_ISSUE3, RA_CNT_REPLAY, RA_CNT_BANK_CONFLICT, RA_CNT_LOAD_HOLD,
      RA_CNT_PROTOCOL_ERROR, RA_BIST_CONTROL, RA_BIST_STATUS, RA_BIST_SIGNATURE_LO,
      RA_BIST_SIGNATURE_HI: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      error_unmapped <= 1'b0;
    else if (access && !mapped)
      error_unmapped <= 1'b1;
    else if (write && access_addr == RA_ERROR_CAUSE && access_wdata[ERR_UNMAPPED])
      error_unmapped <= 1'b0;
  end

  // Count events
  for (genvar k = 0; k < 9; k++) begin : g_count_write
    assign count_write[k] = write && access_addr == RA_CNT_CYCLES + 16'(4 * k);
  end

  koshi_counters u_counters (
    .clk(clk),
    .core_rst(core_rst),
    .write(count_write),
    .wdata(access_wdata),
    .ev_issue(ev_issue),
    .ev_replay(ev_replay),
    .ev_bank_conflict(ev_bank_conflict),
    .ev_load_hold(ev_load_hold),
    .ev_error(ev_error),
    .count(count)
  );

  // Run the memory test
  assign bist_start = write && access_addr == RA_BIST_CONTROL && access_wdata[0];

  koshi_bist u_bist (
    .clk(clk),
    .scan_en(scan_en),
    .core_rst(core_rst),
    .start(bist_start),
    .idle(idle),
    .ram_rdata(ram_rdata),
    .active(bist_active),
    .ren(bist_ren),
    .raddr(bist_raddr),
    .wen(bist_wen),
    .waddr(bist_waddr),
    .wdata(bist_wdata),
    .status(bist_status),
    .signature(bist_signature)
  );

  // Read the addressed register
  always_comb begin
    case (access_addr)
      RA_CONFIG: access_rdata = {8'd0, RELEASE, 8'(LANES), LIMIT_MAX};
      RA_ENTRY_LIMIT: access_rdata = {24'd0, entry_limit};
      RA_STATUS: access_rdata = {30'd0, bist_active, idle};
      RA_ERROR_CAUSE: access_rdata = {28'd0, error_unmapped, error_cause};
      RA_CNT_CYCLES: access_rdata = count[0];
      RA_CNT_ISSUE0: access_rdata = count[1];
      RA_CNT_ISSUE1: access_rdata = count[2];
      RA_CNT_ISSUE2: access_rdata = count[3];
      RA_CNT_ISSUE3: access_rdata = count[4];
      RA_CNT_REPLAY: access_rdata = count[5];
      RA_CNT_BANK_CONFLICT: access_rdata = count[6];
      RA_CNT_LOAD_HOLD: access_rdata = count[7];
      RA_CNT_PROTOCOL_ERROR: access_rdata = count[8];
      RA_BIST_STATUS: access_rdata = {28'd0, bist_status};
      RA_BIST_SIGNATURE_LO: access_rdata = bist_signature[31:0];
      RA_BIST_SIGNATURE_HI: access_rdata = bist_signature[63:32];
      default: access_rdata = '0;
    endcase
  end

endmodule
