// Clock and reset control

module koshi_clock_control (
  input  logic       clk,
  input  logic       test_clk,
  input  logic       reg_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       rst_n,
  input  logic       reg_rst_n,
  output logic [3:0] gclk,
  output logic       mclk,
  output logic       reg_gclk,
  output logic       core_rst,
  output logic       reg_rst,
  output logic       reg_rst_core
);

  logic       clk_root;
  logic       reg_root;
  logic       shift;
  logic [1:0] phase;
  logic [3:0] group_enable;
  logic       core_rst_n;
  logic       reg_rst_n_reg;
  logic       reg_rst_n_core;

  // Select the test clock in test modes
  koshi_clock_mux u_clk_mux (
    .select(test_mode),
    .clk0(clk),
    .clk1(test_clk),
    .clk(clk_root)
  );

  koshi_clock_mux u_reg_clk_mux (
    .select(test_mode),
    .clk0(reg_clk),
    .clk1(test_clk),
    .clk(reg_root)
  );

  assign shift = test_mode & scan_en;

  // Count shift edges
  // This counter stays off the scan chains. Clearing it while scan_en is low
  // makes the first shift edge clock group 0 from any start state.
  always_ff @(posedge clk_root) begin
    if (scan_en)
      phase <= phase + 2'd1;
    else
      phase <= 2'd0;
  end

  // Gate the four scan groups
  for (genvar g = 0; g < 4; g++) begin : g_group
    assign group_enable[g] = !shift | (phase == g);

    koshi_clock_gate u_gate (
      .clk(clk_root),
      .enable(group_enable[g]),
      .test_enable(1'b0),
      .gclk(gclk[g])
    );
  end

  // Gate the register port with group 0
  koshi_clock_gate u_reg_gate (
    .clk(reg_root),
    .enable(group_enable[0]),
    .test_enable(1'b0),
    .gclk(reg_gclk)
  );

  // Stop the macros in shift
  koshi_clock_gate u_macro_gate (
    .clk(clk_root),
    .enable(!shift),
    .test_enable(1'b0),
    .gclk(mclk)
  );

  // Synchronize the resets
  koshi_sync u_core_rst_sync (
    .clk(gclk[2]),
    .rst(1'b0),
    .d(rst_n),
    .q(core_rst_n)
  );

  koshi_sync u_reg_rst_sync (
    .clk(reg_gclk),
    .rst(1'b0),
    .d(reg_rst_n),
    .q(reg_rst_n_reg)
  );

  koshi_sync u_reg_rst_core_sync (
    .clk(gclk[2]),
    .rst(1'b0),
    .d(reg_rst_n),
    .q(reg_rst_n_core)
  );

  assign core_rst = !core_rst_n;
  assign reg_rst = !reg_rst_n_reg;
  assign reg_rst_core = !reg_rst_n_core;

endmodule
