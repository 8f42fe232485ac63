// Register file macro wrapper

module koshi_macro
  import koshi_pkg::*;
(
  input  logic                  mclk,
  input  logic                  ren,
  input  logic [RAM_ADDR_W-1:0] raddr,
  input  logic                  wen,
  input  logic [RAM_ADDR_W-1:0] waddr,
  input  logic [DATA_W-1:0]     wdata,
  input  logic                  bist_active,
  input  logic                  bist_ren,
  input  logic [RAM_ADDR_W-1:0] bist_raddr,
  input  logic                  bist_wen,
  input  logic [RAM_ADDR_W-1:0] bist_waddr,
  input  logic [DATA_W-1:0]     bist_wdata,
  output logic [DATA_W-1:0]     rdata
);

  logic                  ram_ren;
  logic [RAM_ADDR_W-1:0] ram_raddr;
  logic                  ram_wen;
  logic [RAM_ADDR_W-1:0] ram_waddr;
  logic [DATA_W-1:0]     ram_wdata;
  logic                  ram_clk;

  // Select the BIST port
  // The BIST controller drives zeros on its side while it is inactive, so an
  // AND-OR selects with one cell a bit.
  assign ram_ren = (ren & !bist_active) | bist_ren;
  assign ram_raddr = (raddr & {RAM_ADDR_W{!bist_active}}) | bist_raddr;
  assign ram_wen = (wen & !bist_active) | bist_wen;
  assign ram_waddr = (waddr & {RAM_ADDR_W{!bist_active}}) | bist_waddr;
  assign ram_wdata = (wdata & {DATA_W{!bist_active}}) | bist_wdata;

  // Clock the macro only in cycles that read or write it. The macro's clock
  // pins take most of its power at every edge, whether or not a port is
  // enabled, and a disabled edge changes nothing in the macro. The macros
  // hold no scan flops and their root gate stops them in shift, so the test
  // enable stays low.
  koshi_clock_gate u_gate (
    .clk(mclk),
    .enable(ram_ren | ram_wen),
    .test_enable(1'b0),
    .gclk(ram_clk)
  );

  fakeregfile_64x64 u_ram (
    .rclk(ram_clk),
    .wclk(ram_clk),
    .ren_in(ram_ren),
    .raddr_in(ram_raddr),
    .rdata_out(rdata),
    .wen_in(ram_wen),
    .waddr_in(ram_waddr),
    .wdata_in(ram_wdata),
    .wmask_in({DATA_W{1'b1}})
  );

endmodule
